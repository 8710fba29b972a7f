# Revision B source tree: the frozen sources copied to build/revb/tree, then the patches in eco/

REVB_TREE := build/revb/tree
REVB_SOURCES := rtl macros model tb tests constraints design.json doc

# Applied in this order. The RTL and model patches must exist. The bench and constraint
# patches are applied when present.
REVB_PATCHES := eco/rtl.patch eco/model.patch $(wildcard eco/tb.patch) $(wildcard eco/constraints.patch)

.PHONY: revb_tree

revb_tree: $(REVB_PATCHES)
	rm -rf $(REVB_TREE)
	mkdir -p $(REVB_TREE)
	cp -R $(REVB_SOURCES) $(REVB_TREE)/
	for patch in $(REVB_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(REVB_TREE) < $$patch || exit 1; \
	done
	python3 scripts/revb_design.py $(REVB_TREE) build/revb/design.json
