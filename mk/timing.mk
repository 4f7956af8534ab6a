# the timer named in tools/tools.mk takes OpenROAD's Tcl, as the router does
TIMER ?= openroad
TIMING_THREADS ?= 4
TIMING_CPUS ?= 0-3
CLOCK_DIR := build/clocks
CLOCK_CORNERS := slow typ fast

RUN_TIMER = taskset -c $(TIMING_CPUS) $(TIMER) -no_init -exit -threads $(TIMING_THREADS)
CLOCK_LIMITS = $(if $(CLOCK_INSERTION_LIMIT),CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT)) \
               $(if $(CLOCK_SKEW_LIMIT),CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT))

.PHONY: clock-report

# the macro's clock trees, one session for each corner, every corner reported before the verdict
clock-report:
	mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/clocks_*.rpt
	failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  start=$$(date +%s); \
	  BUILD_DIR=$(BUILD_DIR) CLOCK_CORNER=$$corner CLOCK_REPORT_DIR=$(CLOCK_DIR) $(CLOCK_LIMITS) \
	    $(RUN_TIMER) scripts/clock_report.tcl > $(CLOCK_DIR)/clocks_$$corner.log 2>&1 || failed=1; \
	  if [ -f $(CLOCK_DIR)/clocks_$$corner.rpt ]; then \
	    echo "$$corner: $$(sed -n 's/^result *//p' $(CLOCK_DIR)/clocks_$$corner.rpt), $$(( $$(date +%s) - start )) s"; \
	  else \
	    failed=1; echo "$$corner: no table, see $(CLOCK_DIR)/clocks_$$corner.log"; tail -n 3 $(CLOCK_DIR)/clocks_$$corner.log; \
	  fi; \
	done; \
	test $$failed -eq 0

FLAT_DIR := build/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

.PHONY: flat-timing

# the pair timed flat, one session for each mode and corner, on the latest layout of each level
# the stand-ins stand for the layouts that are not routed yet, and each table names what it read
flat-timing:
	mkdir -p $(FLAT_DIR)
	rm -f $(FLAT_DIR)/flat_*.rpt
	BUILD_DIR=$(BUILD_DIR) FLAT_REPORT_DIR=$(FLAT_DIR) $(RUN_TIMER) scripts/flat_standin.tcl > $(FLAT_DIR)/standin.log 2>&1
	failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    start=$$(date +%s); \
	    session=0; \
	    BUILD_DIR=$(BUILD_DIR) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT_DIR=$(FLAT_DIR) \
	      $(if $(FLAT_CONSTRAINTS),FLAT_CONSTRAINTS=$(FLAT_CONSTRAINTS)) \
	      $(RUN_TIMER) scripts/flat_timing.tcl > $(FLAT_DIR)/flat_$${mode}_$$corner.log 2>&1 || session=1; \
	    if [ -f $(FLAT_DIR)/flat_$${mode}_$$corner.rpt ]; then \
	      result=$$(sed -n 's/^result *//p' $(FLAT_DIR)/flat_$${mode}_$$corner.rpt); \
	      echo "$$mode $$corner: $$result, $$(( $$(date +%s) - start )) s"; \
	      if [ $$session = 1 ]; then \
	        if echo "$$result" | sed 's/^FAIL: //' | tr ';' '\n' | grep -qv '^ *[a-z_]*: \(setup\|hold\) slack -'; then \
	          failed=1; \
	        elif grep -q '^flow:slc_pair:flat_slack ' signoff/pending; then \
	          echo "$$mode $$corner: negative slack listed in signoff/pending"; \
	        else \
	          failed=1; \
	        fi; \
	      fi; \
	    else \
	      failed=1; echo "$$mode $$corner: no table, see $(FLAT_DIR)/flat_$${mode}_$$corner.log"; \
	      tail -n 3 $(FLAT_DIR)/flat_$${mode}_$$corner.log; \
	    fi; \
	  done; \
	done; \
	test $$failed -eq 0
