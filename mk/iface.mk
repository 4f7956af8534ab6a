# interface bench of the macro (apb, reset and commit timing in clock edges), and the pair's register
# bench, in the four-state simulator
.PHONY: bench-iface bench-iface-wrong bench-pair-apb

IFACE_DIR := build/iface
IFACE_LIST := tb/slc_iface.f
IFACE_CPUS ?= 12-14
IFACE_SEED ?= 1
IFACE_TIMEOUT ?= 60
IFACE_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v \
                  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
IFACE_RUN := taskset -c $(IFACE_CPUS) timeout $(IFACE_TIMEOUT)

# a run is a test name, with the strap after a dot where it is not 0
IFACE_RUNS := apb_reset pix_reset fsync wait_states read_data read_data.1 commit

# run_bench LOG_DIR, SIMULATE, RUNS, EXPECTED: each run in RUNS as TEST[.STRAP] or TEST:WRONG must end
# with EXPECTED (PASS or FAIL) as its verdict line; a crash, a time-out or a missing verdict fails it
define run_bench
mkdir -p $(1)
@failed=0; \
for run in $(3); do \
  test=$${run%%[.:]*}; rest=$${run#$$test}; plusargs="+test=$$test"; \
  case "$$rest" in .*) plusargs="$$plusargs +inst_id=$${rest#.}";; :*) plusargs="$$plusargs +wrong=$${rest#:}";; esac; \
  log=$(1)/$$(echo "$$run" | tr '.:' '__').log; \
  start=$$(date +%s.%N); \
  status=0; $(2) $$plusargs > $$log 2>&1 || status=$$?; \
  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
  verdict=$$(grep -m1 -o '^BENCH \(PASS\|FAIL\)' $$log || echo "BENCH NONE"); \
  if [ "$$verdict" = "BENCH $(4)" ] && { [ $(4) = FAIL ] || [ $$status -eq 0 ]; } && [ $$status -ne 124 ]; then \
    printf 'pass  %-28s %s, %.1f s\n' "$$run" "$$(grep -m1 -E 'checks passed|^BENCH FAIL' $$log | cut -c1-100)" $$seconds; \
  else \
    failed=$$((failed + 1)); \
    printf 'FAIL  %-28s %s, exit %d, %.1f s, see %s\n' "$$run" "$$verdict" $$status $$seconds $$log; \
  fi; \
done; \
test $$failed -eq 0
endef

IFACE_SIMULATE = $(IFACE_RUN) $(call simulate_ranked,$(IFACE_LIST),slc_iface_tb,$(IFACE_SEED)) $(IFACE_MODELS)

bench-iface:
	rm -rf $(IFACE_DIR)/runs
	$(call run_bench,$(IFACE_DIR)/runs,$(IFACE_SIMULATE),$(IFACE_RUNS),PASS)

# each check with its expectation shifted by +wrong must fail its run
IFACE_WRONG := apb_reset:ctrl_edge apb_reset:scale_edge apb_reset:scale_exact apb_reset:reset_value \
               apb_reset:read_value apb_reset:write_error pix_reset:pslverr_window pix_reset:wait_exact \
               fsync:fsync_edge fsync:fsync_reset wait_states:wait_exact wait_states:wait_table \
               wait_states:wait_back wait_states:wait_one_idle read_data:prdata_hold read_data:prdata_write \
               read_data:prdata_wait read_data:prdata_east read_data:prdata_error read_data:write_error \
               commit:commit_clear commit:commit_write commit:read_value commit:write_error

bench-iface-wrong:
	rm -rf $(IFACE_DIR)/wrong
	$(call run_bench,$(IFACE_DIR)/wrong,$(IFACE_SIMULATE),$(IFACE_WRONG),FAIL)

# the register, reset and chain runs of the pair, which the sign-off command also runs
PAIR_APB_LIST := $(IFACE_DIR)/slc_pair_apb.f
PAIR_APB_SIMULATE = $(IFACE_RUN) $(call simulate,$(PAIR_APB_LIST),slc_pair_apb_tb,$(IFACE_SEED)) +period_ns=8.0

bench-pair-apb:
	rm -rf $(IFACE_DIR)/pair_apb
	mkdir -p $(IFACE_DIR)
	printf '%s\n' +define+FUNCTIONAL tb/models/sg13g2_cells.sv $(IFACE_MODELS) $$(cat rtl/slc_pair.f) \
	  tb/slc_pair_apb_tb.sv > $(PAIR_APB_LIST)
	$(call run_bench,$(IFACE_DIR)/pair_apb,$(PAIR_APB_SIMULATE),apb resets chain,PASS)
