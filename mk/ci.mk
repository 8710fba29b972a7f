# Checks of every landing, in about 20 minutes on 8 threads

SIGNOFF_CONFIG := signoff/firenze_msu.toml
PLACED_ODB := $(RESULTS)/3_place.odb

# the first RTL revision that passes with the same-group tie repair, which later RTL matches
# cycle for cycle
IDENTITY_REFERENCE := c22d2061457731bb676a788c2dbbd1673060ea76

.PHONY: ci model_check function probe_bench bench_depths bench_pairs identity early check_placed

ci: model_check markers_test function probe_bench bench_depths identity place early check_placed check_floorplan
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

# The main bench at every accepted FIFO depth, with the runs whose
# figures depend on it. The bench must not override the design's parameters, so each depth
# builds a copy of the top with that default. The C++ is compiled at -O0, which builds in
# under half a minute instead of two, while both runs still take seconds. Each run must
# pass and keep the interface's 0.8 records a cycle with ties; a depth whose rate falls short
# passes only while signoff/pending lists it as bench_rate_ties_depthN.
BENCH_DEPTHS := 2 3 4 5 6
BENCH_DEPTH_DIR := build/bench_depths
BENCH_TIES_RATE := 0.8

# the main bench at FIFO_DEPTH $$depth in $$dir, inside a shell loop
define bench_build
	  mkdir -p $$dir; \
	  sed -E "s/(parameter int FIFO_DEPTH = )[0-9]+/\1$$depth/" rtl/firenze_msu.sv > $$dir/firenze_msu.sv; \
	  grep -q "parameter int FIFO_DEPTH = $$depth\b" $$dir/firenze_msu.sv || { echo "no FIFO_DEPTH default in rtl/firenze_msu.sv"; exit 1; }; \
	  echo "building the bench at FIFO_DEPTH $$depth in $$dir"; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	    -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
	    --Mdir $$dir --top-module firenze_msu_tb -o bench \
	    tests/power/asap7_icg.v macros/fakeregfile_128x64.sv \
	    $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s|rtl/firenze_msu.sv|$$dir/firenze_msu.sv|") \
	    tb/msu_tb_pkg.sv tb/firenze_msu_tb.sv > $$dir.log 2>&1 \
	    || { tail -20 $$dir.log; exit 1; }
endef

bench_depths:
	@failed=0; \
	for depth in $(BENCH_DEPTHS); do \
	  dir=$(BENCH_DEPTH_DIR)/depth$$depth; \
	  $(bench_build); \
	  for test in workload portwait; do \
	    $$dir/bench +test=$$test > $$dir/$$test.log 2>&1; \
	    sed -n "s/^FIGURE /FIFO_DEPTH $$depth $$test: /p" $$dir/$$test.log; \
	    if ! grep -q "BENCH PASS" $$dir/$$test.log; then \
	      grep -H "BENCH FAIL" $$dir/$$test.log || echo "$$dir/$$test.log: no BENCH PASS"; \
	      failed=1; \
	    fi; \
	  done; \
	  rate=$$(sed -n "s/^FIGURE rate_ties //p" $$dir/workload.log); \
	  if [ -z "$$rate" ]; then \
	    echo "FIFO_DEPTH $$depth: no rate_ties in $$dir/workload.log"; \
	    failed=1; \
	  elif ! python3 -c "import sys; sys.exit(0 if float('$$rate') >= $(BENCH_TIES_RATE) else 1)"; then \
	    if grep -Eq "^bench_rate_ties_depth$$depth([[:space:]]|$$)" signoff/pending; then \
	      echo "OPEN  bench_rate_ties_depth$$depth (pending): rate_ties $$rate is below $(BENCH_TIES_RATE)"; \
	    else \
	      echo "FIFO_DEPTH $$depth: rate_ties $$rate is below $(BENCH_TIES_RATE)"; \
	      failed=1; \
	    fi; \
	  fi; \
	done; \
	exit $$failed

identity:
	bash scripts/check_identity.sh $(IDENTITY_REFERENCE)

early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/ci-early

check_placed:
	PLACED_ODB=$(PLACED_ODB) openroad -exit -no_init -threads 1 scripts/check_placed.tcl

# Fixed pairs of open ties within group 0 on run 0's path (the bench's pairs run), at the
# depths where their cost differs. An entry names the runs of the higher-level and the
# lower-level partner and, optionally, the distance in winner records from the first tie
# to the second (1, adjacent records, when left out). The rates are measured for the
# documents, not judged.
BENCH_PAIRS_DEPTHS := 2 3 4 5 6
BENCH_PAIRS := 4,2 4,2,2 4,2,3 8,2 8,2,2 8,2,5 8,2,6 8,4 8,4,4 8,4,5

bench_pairs:
	@for depth in $(BENCH_PAIRS_DEPTHS); do \
	  dir=build/bench_pairs/depth$$depth; \
	  $(bench_build); \
	  for pair in $(BENCH_PAIRS); do \
	    set -- $$(echo $$pair | tr , " "); \
	    higher=$$1; \
	    lower=$$2; \
	    distance=$${3:-1}; \
	    log=$$dir/pairs_$${higher}_$${lower}_$$distance.log; \
	    $$dir/bench +test=pairs +higher=$$higher +lower=$$lower +distance=$$distance > $$log 2>&1; \
	    grep -q "BENCH PASS" $$log || { grep -H "BENCH FAIL" $$log || echo "$$log: no BENCH PASS"; exit 1; }; \
	    echo "FIFO_DEPTH $$depth, partners on runs $$higher,$$lower at distance $$distance: $$(sed -n 's/^FIGURE pairs_rate //p' $$log) records a cycle"; \
	  done; \
	done
