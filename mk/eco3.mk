# release 1.4: the third ECO, a functional repair on release 1.3's routed database. Its RTL, bench and
# model are release 1.3's patched copies with the repair's patches applied in copies of their own
ECO3_DIR := build/eco3
ECO3_RTL_LIST := $(ECO3_DIR)/rtl/slc_eco3.f
ECO3_RTL_PATCH := eco/eco3_rtl.patch
ECO3_SYNTH_DIR := build/synth_eco3
ECO3_LAYOUT_DIR := build/slc_eco3

$(eval $(call eco_copy_rules,eco3,ECO3,ECO2))

# the netlist change: the repaired RTL's netlist against release 1.3's layout netlist, as a change list
# for the ECO script. The ring's loads of the correction's squash and the tap bank's loads of its write
# gate take the repaired signals; the registers whose next state the repair redefines take their new
# cones, with every net that is proved equal to a layout net taken from the layout
ECO3_CHANGE := eco/eco3_netlist.tcl
ECO3_DIFF = $(PYTHON) scripts/eco_diff.py --old $(ECO2_LAYOUT_DIR)/eco2.v --new $(ECO3_SYNTH_DIR)/$(TOP).v \
            --liberty $(ECO2_LIBERTY) --hold scan_en_w=0 --hold scan_mode_w=0 --prefix eco3_ \
            --reuse --reuse-inputs 22 --strict-rebuild --substitute 'u_correction._4330_/X=u_correction._4534_/Y' \
            --substitute 'u_regs._04804_/X=u_regs._05207_/X' --changed 'u_regs.tap_q*/D' --changed 'u_regs.u_pending_gate.u_cell/GATE' \
            $(addprefix --rebuild ,$(ECO3_REBUILD))

# the sequencer's schedule, cadence, abandonment and fit registers, the correction's line,
# line-start, fetch pipeline and status registers, and the read data register: each reads a condition
# that the repair redefines and that random vectors seldom meet (a TAP address in an APB reset, a frame
# start while the line-start pass waits)
ECO3_REBUILD := 'u_engine.u_sequencer.sched_*' 'u_engine.u_sequencer.cadence_*' 'u_engine.u_sequencer.head_due_time*' \
                'u_engine.u_sequencer.row_abandoned*' 'u_engine.u_sequencer.fit_abort*' 'u_engine.u_sequencer.fit_on*' \
                'u_engine.u_sequencer.fit_sched*' \
                'u_correction.in_line*' 'u_correction.start_state*' 'u_correction.request_valid*' \
                'u_correction.stage1_valid*' 'u_correction.stage2_valid*' 'u_correction.row_missing*' \
                'u_correction.a_correct*' 'u_correction.ring_missing*' 'u_regs.rdata_q*'

.PHONY: eco3-change eco3-change-check eco3

eco3-change:
	$(MAKE) eco3-synth
	$(MAKE) lp-eco1
	$(MAKE) eco2
	mkdir -p $(ECO3_DIR)
	$(ECO3_DIFF) --json $(ECO3_DIR)/change.json --tcl $(ECO3_CHANGE) | tee $(ECO3_DIR)/change.log

eco3-change-check:
	$(MAKE) eco3-synth
	$(MAKE) lp-eco1
	$(MAKE) eco2
	mkdir -p $(ECO3_DIR)
	$(ECO3_DIFF) --json $(ECO3_DIR)/change.json --tcl $(ECO3_DIR)/eco3_netlist.tcl > $(ECO3_DIR)/change.log
	diff $(ECO3_CHANGE) $(ECO3_DIR)/eco3_netlist.tcl

# the ECO on release 1.3's signed-off database by release 1.3's three sessions, in two rounds into a
# folder of its own. The first (eco3_change) makes the netlist change; the second (eco3) repairs its
# paths on the first round's extracted wiring, where the estimates of kept nets that gained a load
# fell short (eco3-002), and may buffer the nets that the first round routed. The output pins' table
# is release 1.1's pin stage's, which release 1.2 drew
ECO3_DB := $(ECO3_LAYOUT_DIR)/eco3.odb
ECO3_FIRST := $(ECO3_LAYOUT_DIR)/eco3_change
ECO3_ENV_COMMON = BUILD_DIR=$(ECO3_LAYOUT_DIR) FLOW_VARIANT=lp ECO_SETUP_MARGIN=0.1 ECO_PINS=$(LP_DIR)/reports/9_eco1_pins.rpt
ECO3_ENV_FIRST = $(ECO3_ENV_COMMON) ECO_NAME=eco3_change ECO_START=$(ECO2_DB) ECO_CHANGE=$(ECO3_CHANGE)
ECO3_ENV = $(ECO3_ENV_COMMON) ECO_NAME=eco3 ECO_START=$(ECO3_FIRST).odb ECO_CHANGE=/dev/null \
           ECO_REPAIR_SPEF=$(ECO3_FIRST).spef ECO_REPAIR_NETS=$(ECO3_FIRST)_routed_nets.txt

eco3: $(ECO3_DB)

$(ECO3_DB): $(call hashed,$(ECO2_SCRIPTS) $(ECO3_CHANGE) flow/settings.tcl flow/lp/settings.tcl flow/clocks.tcl $(SDC_FILES)) $(ECO2_DB)
	$(call eco_round,$(ECO3_ENV_FIRST),eco3_change,$(ECO3_LAYOUT_DIR))
	$(call eco_round,$(ECO3_ENV),eco3,$(ECO3_LAYOUT_DIR))
	sort -u $(ECO3_FIRST)_routed_nets.txt $(ECO3_LAYOUT_DIR)/eco3_routed_nets.txt > $(ECO3_LAYOUT_DIR)/eco3_all_routed_nets.txt
	cat $(ECO3_LAYOUT_DIR)/reports/9_eco3_change_cells.rpt $(ECO3_LAYOUT_DIR)/reports/9_eco3_cells.rpt \
	  > $(ECO3_LAYOUT_DIR)/reports/9_eco3_all_cells.rpt

.PHONY: eco3-route-diff
eco3-route-diff: $(ECO3_DB)
	$(PYTHON) scripts/route_diff.py $(ECO2_LAYOUT_DIR)/eco2.def $(ECO3_LAYOUT_DIR)/eco3.def \
	  --touched $(ECO3_LAYOUT_DIR)/eco3_all_routed_nets.txt --list $(ECO3_LAYOUT_DIR)/reports/9_eco3_nets.rpt

# GDS, picture, route and notch checks, equivalence and floorplan check, as release 1.3's; the route
# check reads the router's report of both rounds
$(eval $(call eco_layout_rules,eco3,ECO3,9_eco3_all_cells.rpt,eco3_all_routed_nets.txt,eco3_change eco3,ECO 3 (added cells and routed nets marked)))

# release 1.3's layout netlist against the repaired netlist, which must differ with a counterexample
.PHONY: eco3-equivalence-release

ECO3_EQ_RELEASE_DIR := build/eq_release_eco3

eco3-equivalence-release: eco3-synth
	$(MAKE) lp-eco1
	$(MAKE) eco2
	rm -rf $(ECO3_EQ_RELEASE_DIR)
	mkdir -p $(ECO3_EQ_RELEASE_DIR)/in
	$(PYTHON) scripts/drop_outputs.py --top $(TOP) --port scan_out_e $(ECO2_LAYOUT_DIR)/eco2.v > $(ECO3_EQ_RELEASE_DIR)/in/$(TOP).v
	cp $(ECO3_SYNTH_DIR)/$(TOP).v $(ECO3_EQ_RELEASE_DIR)/in/synth.v
	$(call equiv_netlist_reference,$(TOP),$(ECO3_EQ_RELEASE_DIR)/in/synth.v,$(ECO3_EQ_RELEASE_DIR)/in/ref.v,scan_out_e)
	$(call equiv_job_netlists,$(TOP),$(ECO3_EQ_RELEASE_DIR)/$(TOP).job)
	status=0; ($(call equivalence,$(ECO3_EQ_RELEASE_DIR),$(ECO3_EQ_RELEASE_DIR)/$(TOP).job)) > $(ECO3_EQ_RELEASE_DIR)/run.log 2>&1 || status=$$?; \
	tail -n 20 $(ECO3_EQ_RELEASE_DIR)/run.log; \
	if [ $$status -ne 1 ]; then echo "release 1.3 against the ECO: exit $$status, not a difference with a counterexample"; exit 1; fi; \
	echo "release 1.3 differs from the ECO's netlist (exit 1), as it must"

# the ECO's sign-off level: release 1.3's rules with the ECO's folders
ECO3_VARS = RTL_LIST=$(ECO3_RTL_LIST) SYNTH_DIR=$(ECO3_SYNTH_DIR) NETLIST=$(ECO3_SYNTH_DIR)/$(TOP).v \
            FLOW_DIR=$(ECO3_LAYOUT_DIR) BUILD_DIR=$(ECO3_LAYOUT_DIR) FLOW_VARIANT=lp DESIGN_JSON=designs/slc_eco3.json
OWN_CHECKS_slc_eco3 := scan-shift reset-xcheck clock-report eco3-floorplan-check eco3-notch-check eco3-route-check \
                       eco3-equivalence-layout views-check
OWN_SETTINGS_slc_eco3 = $(ECO3_VARS) $(CLOCK_BOUNDS) LAYOUT=eco3 SCAN_DIR=build/scan/eco3 CLOCK_DIR=build/clocks/eco3 \
                        CLOCK_LAYOUT=eco3 CLOCK_SIGNOFF_NAME=slc_eco3 PAIR_VARIANT=eco3
LEVEL_INPUTS_slc_eco3 := eco3-rtl eco3-tb eco3-model eco3-synth lp-eco1 eco3-gds

SOURCE_CHECKS_slc_eco3 := lock,design,bench
signoff-design-slc_eco3: eco3-rtl eco3-tb eco3-model

# CI: the ECO on release 1.3's routed database, with its route, notch and equivalence checks and the
# new bench runs on its layout netlist
.PHONY: ci-eco3-layout
ci-eco3-layout:
	$(MAKE) lp-eco1
	$(MAKE) eco2
	$(MAKE) eco3-gds
	$(MAKE) -k eco3-route-check eco3-notch-check eco3-equivalence-layout bench-eco3-netlist
