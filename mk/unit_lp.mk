# unit benches of the low-power revision's clock gates, each against release 1.1's units renamed at
# build time, at the macro's rank and one more; the wrong-enable runs pass only when the bench fails
.PHONY: unit-lp-gates unit-lp-gates-fail

UNIT_LP_DIR := build/unit_lp
UNIT_LP_CPUS ?= 12-14
UNIT_LP_RANKS ?= 2 3
UNIT_LP_SEEDS ?= 1 2
UNIT_LP_WRONG := engine:u_window_gate engine:u_taps_gate regs:u_pending_gate

unit-lp-gates:
	@failed=0; \
	for rank in $(UNIT_LP_RANKS); do \
	  for bench in engine regs; do \
	    for seed in $(UNIT_LP_SEEDS); do \
	      BUILD_DIR=$(UNIT_LP_DIR) taskset -c $(UNIT_LP_CPUS) sh tests/unit/run_lp_gates.sh $$bench $$rank +seed=$$seed \
	        || failed=$$((failed + 1)); \
	    done; \
	  done; \
	done; \
	test $$failed -eq 0

unit-lp-gates-fail:
	@failed=0; \
	for run in $(UNIT_LP_WRONG); do \
	  BUILD_DIR=$(UNIT_LP_DIR) taskset -c $(UNIT_LP_CPUS) sh tests/unit/run_lp_gates_wrong.sh $${run%%:*} $${run#*:} 2 \
	    || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0
