VERILATOR_COVERAGE ?= verilator_coverage
COVERAGE_DIR := build/coverage

.PHONY: coverage

# bench with coverage points. The simulator's line coverage also marks each arm of if, case and ?:, so it
# needs no other switch for branches
COVERAGE_BENCH := $(COVERAGE_DIR)/obj/bench
COVERAGE_SOURCES := $(shell jq -r '.files[], .bench.files[]' $(DESIGN_JSON) 2>/dev/null)
COVERAGE_JOBS ?= 4
COVERAGE_CPUS ?= 8-11

$(COVERAGE_BENCH): $(DESIGN_JSON) $(COVERAGE_SOURCES) $(CELL_MODELS) mk/coverage.mk
	rm -rf $(COVERAGE_DIR)/obj
	mkdir -p $(COVERAGE_DIR)
	taskset -c $(COVERAGE_CPUS) $(VERILATOR) --binary --timing -Wno-fatal -j $(COVERAGE_JOBS) --coverage-line \
	  +define+FUNCTIONAL --Mdir $(COVERAGE_DIR)/obj -o bench --top-module $$(jq -r .bench.top $<) \
	  $(CELL_MODELS) $(SRAM_MODELS) $$(jq -r '.files[], .bench.files[]' $<) > $(COVERAGE_DIR)/build.log 2>&1

# every run of the bench list, four at a time. A failed run still gives its points to the report, and
# fails the target at the end
COVERAGE_RUN_SECONDS ?= 300
COVERAGE_MIN ?= 90

coverage: $(COVERAGE_BENCH)
	rm -rf $(COVERAGE_DIR)/runs $(COVERAGE_DIR)/annotated
	rm -f $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/report.txt $(COVERAGE_DIR)/uncovered.txt
	mkdir -p $(COVERAGE_DIR)/runs
	period=$$(jq -r '.clocks[0].period_ns' $(DESIGN_JSON)); \
	mapfile -t runs < <(jq -r '.bench.plusargs[]' $(DESIGN_JSON)); \
	test $${#runs[@]} -gt 0; \
	for plusargs in "$${runs[@]}"; do \
	  while [ $$(jobs -rp | wc -l) -ge $(COVERAGE_JOBS) ]; do wait -n || true; done; \
	  name=$(COVERAGE_DIR)/runs/$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',-'); \
	  timeout $(COVERAGE_RUN_SECONDS) taskset -c $(COVERAGE_CPUS) $(COVERAGE_BENCH) $$plusargs +period_ns=$$period \
	    +verilator+coverage+file+$$name.dat > $$name.log 2>&1 & \
	done; \
	wait || true; \
	for plusargs in "$${runs[@]}"; do \
	  name=$(COVERAGE_DIR)/runs/$$(echo "$$plusargs" | tr -d '+' | tr ' =' ',-'); \
	  if [ "$$(grep -v '^- ' $$name.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$name.log \
	     && [ -s $$name.dat ]; then \
	    echo "pass  $$plusargs"; \
	  else \
	    echo "FAIL  $$plusargs, see $$name.log" | tee -a $(COVERAGE_DIR)/runs/failed.txt; \
	  fi; \
	done
	$(VERILATOR_COVERAGE) --write $(COVERAGE_DIR)/merged.dat $(COVERAGE_DIR)/runs/*.dat
	$(VERILATOR_COVERAGE) --annotate $(COVERAGE_DIR)/annotated --annotate-min 1 $(COVERAGE_DIR)/merged.dat > /dev/null
	$(PYTHON) scripts/coverage_report.py $(COVERAGE_DIR)/merged.dat --design $(DESIGN_JSON) --min $(COVERAGE_MIN) \
	  --out $(COVERAGE_DIR)
	if [ -s $(COVERAGE_DIR)/runs/failed.txt ]; then echo "coverage FAIL: a bench run failed"; exit 1; fi
