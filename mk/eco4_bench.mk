# release 1.5's bench runs: the repair's new run on an RTL list or a netlist, seen to fail on release
# 1.4; release 1.3's and 1.4's runs and the locked runs on the repaired RTL
.PHONY: bench-eco4-new bench-eco4-netlist bench-eco4-locked bench-eco4-planted

ECO4_BENCH_DIR := build/eco4_bench
ECO4_BENCH_RTL ?= $(ECO4_RTL_LIST)
ECO4_BENCH_NETLIST ?= $(ECO4_LAYOUT_DIR)/eco4.v
ECO4_RUNS := row0_fault
ECO4_CASES := tests/eco4

# release 1.3's and 1.4's runs and the new one on the repaired RTL, with the repaired bench
bench-eco4-new: $(ECO4_TB) $(if $(filter $(ECO4_RTL_LIST),$(ECO4_BENCH_RTL)),eco4-rtl)
	$(call eco2_build_rtl,$(ECO4_BENCH_DIR)/rtl,$(ECO4_BENCH_RTL),$(ECO4_TB))
	$(call eco2_runs,$(ECO4_BENCH_DIR)/rtl/runs_eco2,$(call ECO2_RTL_RUN,$(ECO4_BENCH_DIR)/rtl),PASS)
	$(call eco2_runs,$(ECO4_BENCH_DIR)/rtl/runs_eco3,$(call ECO2_RTL_RUN,$(ECO4_BENCH_DIR)/rtl),PASS,$(ECO3_RUNS),$(ECO3_CASES))
	$(call eco2_runs,$(ECO4_BENCH_DIR)/rtl/runs,$(call ECO2_RTL_RUN,$(ECO4_BENCH_DIR)/rtl),PASS,$(ECO4_RUNS),$(ECO4_CASES))

# release 1.4's runs and the new one on a netlist in the four-state simulator, ECO4_BENCH_NETLIST
# naming it
bench-eco4-netlist: SIM_THREADS := $(ECO2_BENCH_JOBS)

bench-eco4-netlist: $(ECO4_TB)
	$(call eco2_netlist_list,$(ECO4_BENCH_DIR)/netlist,$(ECO4_BENCH_NETLIST),$(ECO4_TB))
	$(call eco2_runs,$(ECO4_BENCH_DIR)/netlist/runs_eco3,$(call ECO2_NETLIST_RUN,$(ECO4_BENCH_DIR)/netlist),PASS,$(ECO3_RUNS),$(ECO3_CASES))
	$(call eco2_runs,$(ECO4_BENCH_DIR)/netlist/runs,$(call ECO2_NETLIST_RUN,$(ECO4_BENCH_DIR)/netlist),PASS,$(ECO4_RUNS),$(ECO4_CASES))

# the new run must fail on release 1.4's RTL and on its layout netlist
$(eval $(call eco_seen_to_fail_rules,eco4,ECO4,1.4,eco3-rtl,$(ECO3_RTL_LIST),$(ECO3_LAYOUT_DIR)/eco3.v))

# the locked runs of release 1.2's design list with the locked bench on the repaired RTL
bench-eco4-locked: eco4-rtl
	$(call eco_locked_runs,$(ECO4_BENCH_DIR)/locked,$(ECO4_RTL_LIST))

# the new run on the repaired RTL's files as they stand, for a fault that sign-off plants in them; it
# has no prerequisite, so that make never restores the planted files
bench-eco4-planted:
	test -f $(ECO4_RTL_LIST) -a -f $(ECO4_TB)
	$(call eco2_build_rtl,$(ECO4_BENCH_DIR)/planted,$(ECO4_RTL_LIST),$(ECO4_TB))
	$(call eco2_runs,$(ECO4_BENCH_DIR)/planted/runs,$(call ECO2_RTL_RUN,$(ECO4_BENCH_DIR)/planted),PASS,$(ECO4_RUNS),$(ECO4_CASES))
