# release 1.6's bench runs: the repair's new run on an RTL list or a netlist, seen to fail on release
# 1.5; release 1.3's, 1.4's and 1.5's runs and the locked runs on the repaired RTL
.PHONY: eco5-cases eco5-cases-check bench-eco5-new bench-eco5-netlist bench-eco5-locked bench-eco5-planted \
  eco5-arrival-fail

ECO5_BENCH_DIR := build/eco5_bench
ECO5_BENCH_RTL ?= $(ECO5_RTL_LIST)
ECO5_BENCH_NETLIST ?= $(ECO5_LAYOUT_DIR)/eco5.v
ECO5_RUNS := tap_reset_race
ECO5_CASES := tests/eco5

# the APB registers that apb_rst_n clears, with their reset values, for the run's order of arrival of
# the reset; the synchronized reset is the second stage of its synchronizer. Release 1.5's list serves
# the run's failure on release 1.5
ECO5_ARRIVAL_RESET := u_apb_reset_sync.stage2
ECO4_RESET_REGISTERS := u_regs.done_q=0 u_regs.error_q=0 u_regs.fail_q=0 u_regs.readback_req_q=0 u_regs.corr_en_q=1 \
                        u_regs.fit_en_q=1 u_regs.armed_q=0 u_regs.commit_req_q=0
ECO5_RESET_REGISTERS := $(ECO4_RESET_REGISTERS) u_regs.tap_done_q=0
ECO5_ARRIVAL_DIR := $(ECO5_BENCH_DIR)/arrival

# the bench's include for the order of arrival: eco5_arrival KIND, DIR, REGISTERS[, NETLIST], and the
# options that build it in: ECO5_ARRIVAL_OPTIONS DIR
eco5_arrival = mkdir -p $(2) && $(PYTHON) scripts/reset_arrival.py --kind $(1) --reset $(ECO5_ARRIVAL_RESET) \
               $(if $(4),--netlist $(4) --liberty $(ECO2_LIBERTY) )--out $(2)/reset_arrival.svh $(3)
ECO5_ARRIVAL_OPTIONS = +incdir+$(1) +define+SLC_RESET_ARRIVAL

# expected files of the repair's cases
$(eval $(call eco_cases_rules,eco5,ECO5))

# release 1.3's, 1.4's and 1.5's runs and the new one on the repaired RTL, with the repaired bench
bench-eco5-new: $(ECO5_TB) $(if $(filter $(ECO5_RTL_LIST),$(ECO5_BENCH_RTL)),eco5-rtl)
	$(call eco5_arrival,rtl,$(ECO5_ARRIVAL_DIR)/rtl,$(ECO5_RESET_REGISTERS))
	$(call eco2_build_rtl,$(ECO5_BENCH_DIR)/rtl,$(ECO5_BENCH_RTL),$(ECO5_TB),$(call ECO5_ARRIVAL_OPTIONS,$(ECO5_ARRIVAL_DIR)/rtl))
	$(call eco2_runs,$(ECO5_BENCH_DIR)/rtl/runs_eco2,$(call ECO2_RTL_RUN,$(ECO5_BENCH_DIR)/rtl),PASS)
	$(call eco2_runs,$(ECO5_BENCH_DIR)/rtl/runs_eco3,$(call ECO2_RTL_RUN,$(ECO5_BENCH_DIR)/rtl),PASS,$(ECO3_RUNS),$(ECO3_CASES))
	$(call eco2_runs,$(ECO5_BENCH_DIR)/rtl/runs_eco4,$(call ECO2_RTL_RUN,$(ECO5_BENCH_DIR)/rtl),PASS,$(ECO4_RUNS),$(ECO4_CASES))
	$(call eco2_runs,$(ECO5_BENCH_DIR)/rtl/runs,$(call ECO2_RTL_RUN,$(ECO5_BENCH_DIR)/rtl),PASS,$(ECO5_RUNS),$(ECO5_CASES))

# release 1.4's and 1.5's runs and the new one on a netlist in the four-state simulator,
# ECO5_BENCH_NETLIST naming it
bench-eco5-netlist: SIM_THREADS := $(ECO2_BENCH_JOBS)

bench-eco5-netlist: $(ECO5_TB)
	$(call eco5_arrival,netlist,$(ECO5_ARRIVAL_DIR)/netlist,$(ECO5_RESET_REGISTERS),$(ECO5_BENCH_NETLIST))
	$(call eco2_netlist_list,$(ECO5_BENCH_DIR)/netlist,$(ECO5_BENCH_NETLIST),$(ECO5_TB),$(call ECO5_ARRIVAL_OPTIONS,$(ECO5_ARRIVAL_DIR)/netlist))
	$(call eco2_runs,$(ECO5_BENCH_DIR)/netlist/runs_eco3,$(call ECO2_NETLIST_RUN,$(ECO5_BENCH_DIR)/netlist),PASS,$(ECO3_RUNS),$(ECO3_CASES))
	$(call eco2_runs,$(ECO5_BENCH_DIR)/netlist/runs_eco4,$(call ECO2_NETLIST_RUN,$(ECO5_BENCH_DIR)/netlist),PASS,$(ECO4_RUNS),$(ECO4_CASES))
	$(call eco2_runs,$(ECO5_BENCH_DIR)/netlist/runs,$(call ECO2_NETLIST_RUN,$(ECO5_BENCH_DIR)/netlist),PASS,$(ECO5_RUNS),$(ECO5_CASES))

# the new run must fail on release 1.5's RTL and on its layout netlist, each with release 1.5's registers
eco5-arrival-fail:
	$(call eco5_arrival,rtl,$(ECO5_ARRIVAL_DIR)/fail_rtl,$(ECO4_RESET_REGISTERS))
	$(call eco5_arrival,netlist,$(ECO5_ARRIVAL_DIR)/fail_netlist,$(ECO4_RESET_REGISTERS),$(ECO4_LAYOUT_DIR)/eco4.v)

$(eval $(call eco_seen_to_fail_rules,eco5,ECO5,1.5,eco4-rtl eco5-arrival-fail,$(ECO4_RTL_LIST),$(ECO4_LAYOUT_DIR)/eco4.v,$(call ECO5_ARRIVAL_OPTIONS,$(ECO5_ARRIVAL_DIR)/fail_rtl),$(call ECO5_ARRIVAL_OPTIONS,$(ECO5_ARRIVAL_DIR)/fail_netlist)))

# the locked runs of release 1.2's design list with the locked bench on the repaired RTL
bench-eco5-locked: eco5-rtl
	$(call eco_locked_runs,$(ECO5_BENCH_DIR)/locked,$(ECO5_RTL_LIST))

# the new run on the repaired RTL's files as they stand, for a fault that sign-off plants in them; it
# has no prerequisite, so that make never restores the planted files. ECO5_PLANTED_RTL can name a
# planted copy's list instead
ECO5_PLANTED_RTL ?= $(ECO5_RTL_LIST)

bench-eco5-planted:
	test -f $(ECO5_PLANTED_RTL) -a -f $(ECO5_TB)
	$(call eco5_arrival,rtl,$(ECO5_ARRIVAL_DIR)/planted,$(ECO5_RESET_REGISTERS))
	$(call eco2_build_rtl,$(ECO5_BENCH_DIR)/planted,$(ECO5_PLANTED_RTL),$(ECO5_TB),$(call ECO5_ARRIVAL_OPTIONS,$(ECO5_ARRIVAL_DIR)/planted))
	$(call eco2_runs,$(ECO5_BENCH_DIR)/planted/runs,$(call ECO2_RTL_RUN,$(ECO5_BENCH_DIR)/planted),PASS,$(ECO5_RUNS),$(ECO5_CASES))
