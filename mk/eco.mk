# Revision B source tree: the frozen sources copied to build/revb/tree, then the patches in eco/

REVB_TREE := build/revb/tree
REVB_SOURCES := rtl macros model tb tests constraints design.json doc

# Applied in this order. The RTL and model patches must exist. The bench and constraint
# patches are applied when present.
REVB_PATCHES := eco/rtl.patch eco/model.patch $(wildcard eco/tb.patch) $(wildcard eco/constraints.patch)

.PHONY: revb_tree

# The tree is patched in a folder beside it and then copied over it by content, so a file
# whose content stays keeps its date and the layout stages that read it are not made again
# (views_b makes the tree after revision B's layout, and the flow constraints are an input
# of revision B's ECO stage).
revb_tree: $(REVB_PATCHES)
	rm -rf $(REVB_TREE).new
	mkdir -p $(REVB_TREE).new $(REVB_TREE)
	cp -R $(REVB_SOURCES) $(REVB_TREE).new/
	for patch in $(REVB_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -d $(REVB_TREE).new < $$patch || exit 1; \
	done
	rsync -rlc --delete $(REVB_TREE).new/ $(REVB_TREE)/
	rm -rf $(REVB_TREE).new
	python3 scripts/revb_design.py $(REVB_TREE) build/revb/design.json
