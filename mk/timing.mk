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
