# release 1.4's bench runs: the repair's new runs on an RTL list or a netlist, each seen to fail on
# release 1.3; release 1.3's runs and the locked runs on the repaired RTL
.PHONY: eco3-cases eco3-cases-check bench-eco3-new bench-eco3-netlist bench-eco3-locked

ECO3_BENCH_DIR := build/eco3_bench
ECO3_BENCH_RTL ?= $(ECO3_RTL_LIST)
ECO3_BENCH_NETLIST ?= $(ECO3_LAYOUT_DIR)/eco3.v
ECO3_RUNS := apb_reset_hold lag_fault_open lag_four_idle tuser_tail short_blank fit_drain row0_bound
ECO3_CASES := tests/eco3

# expected files of the repair's cases
$(eval $(call eco_cases_rules,eco3,ECO3))

# release 1.3's runs and the new ones on the repaired RTL, with the repaired bench
bench-eco3-new: $(ECO3_TB) $(if $(filter $(ECO3_RTL_LIST),$(ECO3_BENCH_RTL)),eco3-rtl)
	$(call eco2_build_rtl,$(ECO3_BENCH_DIR)/rtl,$(ECO3_BENCH_RTL),$(ECO3_TB))
	$(call eco2_runs,$(ECO3_BENCH_DIR)/rtl/runs_eco2,$(call ECO2_RTL_RUN,$(ECO3_BENCH_DIR)/rtl),PASS)
	$(call eco2_runs,$(ECO3_BENCH_DIR)/rtl/runs,$(call ECO2_RTL_RUN,$(ECO3_BENCH_DIR)/rtl),PASS,$(ECO3_RUNS),$(ECO3_CASES))

# the new runs on a netlist in the four-state simulator, ECO3_BENCH_NETLIST naming it
bench-eco3-netlist: SIM_THREADS := $(ECO2_BENCH_JOBS)

bench-eco3-netlist: $(ECO3_TB)
	$(call eco2_netlist_list,$(ECO3_BENCH_DIR)/netlist,$(ECO3_BENCH_NETLIST),$(ECO3_TB))
	$(call eco2_runs,$(ECO3_BENCH_DIR)/netlist/runs,$(call ECO2_NETLIST_RUN,$(ECO3_BENCH_DIR)/netlist),PASS,$(ECO3_RUNS),$(ECO3_CASES))

# every new run must fail on release 1.3's RTL and on its layout netlist
$(eval $(call eco_seen_to_fail_rules,eco3,ECO3,1.3,eco2-rtl,$(ECO2_RTL_LIST),$(ECO2_LAYOUT_DIR)/eco2.v))

# the locked runs of release 1.2's design list with the locked bench on the repaired RTL
bench-eco3-locked: eco3-rtl
	$(call eco_locked_runs,$(ECO3_BENCH_DIR)/locked,$(ECO3_RTL_LIST))
