# Checks of every landing, in about 20 minutes on 8 threads

SIGNOFF_CONFIG := signoff/firenze_msu.toml
PLACED_ODB := $(RESULTS)/3_place.odb

# the first passing RTL revision (tag rtl-first-pass), which later RTL matches cycle for cycle
IDENTITY_REFERENCE := e397ec6b91e9516bc26221b227dd46f69e216021

.PHONY: ci model_check function probe_bench identity early check_placed

ci: model_check markers_test function probe_bench identity place early check_placed check_floorplan
	@echo "CI PASS"

model_check:
	python3 model/msu_model.py --self-test
	python3 model/make_cases.py --check

# design, bench, coverage and mutants; the verdict is PARTIAL at best, FAIL stops make
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# probe bench on RTL: gate clock activity, counter wrap, STATUS write against a drop
PROBE_DIR := build/probe_tb

probe_bench:
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --Mdir $(PROBE_DIR) --top-module firenze_msu_probe_tb -o probe \
	  tests/power/asap7_icg.v macros/fakeregfile_128x64.sv \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  tb/msu_tb_pkg.sv tb/firenze_msu_tb.sv tb/firenze_msu_probe_tb.sv > $(PROBE_DIR).log 2>&1 \
	  || { tail -20 $(PROBE_DIR).log; exit 1; }
	for test in clocks wrap errors; do \
	  $(PROBE_DIR)/probe +test=$$test > $(PROBE_DIR)/$$test.log 2>&1; \
	  grep -H "BENCH" $(PROBE_DIR)/$$test.log; \
	  grep -q "BENCH PASS" $(PROBE_DIR)/$$test.log || exit 1; \
	done

identity:
	bash scripts/check_identity.sh $(IDENTITY_REFERENCE)

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/ci-early

check_placed:
	PLACED_ODB=$(PLACED_ODB) openroad -exit -no_init -threads 1 scripts/check_placed.tcl
