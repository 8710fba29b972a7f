# Checks of every landing, in about 20 minutes on 8 threads

SIGNOFF_CONFIG := signoff/firenze_msu.toml
PLACED_ODB := $(RESULTS)/3_place.odb

# the first passing RTL revision (tag rtl-first-pass), which later RTL matches cycle for cycle
IDENTITY_REFERENCE := e397ec6b91e9516bc26221b227dd46f69e216021

.PHONY: ci model_check function identity early check_placed

ci: model_check function identity place early check_placed check_floorplan
	@echo "CI PASS"

model_check:
	python3 model/msu_model.py --self-test
	python3 model/make_cases.py --check

# design, bench, coverage and mutants; the verdict is PARTIAL at best, FAIL stops make
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

identity:
	bash scripts/check_identity.sh $(IDENTITY_REFERENCE)

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/ci-early

check_placed:
	PLACED_ODB=$(PLACED_ODB) openroad -exit -no_init -threads 1 scripts/check_placed.tcl
