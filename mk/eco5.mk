# release 1.6: the fifth ECO, a functional repair on release 1.5's routed database. Its RTL, bench and
# model are release 1.5's patched copies with the repair's patches applied in copies of their own
ECO5_DIR := build/eco5
ECO5_RTL_LIST := $(ECO5_DIR)/rtl/slc_eco5.f
ECO5_RTL_PATCH := eco/eco5_rtl.patch
ECO5_SYNTH_DIR := build/synth_eco5
ECO5_LAYOUT_DIR := build/slc_eco5

$(eval $(call eco_copy_rules,eco5,ECO5,ECO4))

# the netlist change: the repaired RTL's netlist against release 1.5's layout netlist, new cells on an
# input port behind the port's buffer. The tap bank's
# select (write, pending, aligned, reset and not armed) keeps its cell and takes done_q and tap_done_q
# in place of the write, the reset and the arming, and the two cells of the read data's enable take
# the new enable in place of the reset, since neither function stands as one net in the new netlist
ECO5_CHANGE := eco/eco5_netlist.tcl
ECO5_DIFF = $(PYTHON) scripts/eco_diff.py --old $(ECO4_LAYOUT_DIR)/eco4.v --new $(ECO5_SYNTH_DIR)/$(TOP).v \
            --liberty $(ECO2_LIBERTY) --hold scan_en_w=0 --hold scan_mode_w=0 --prefix eco5_ \
            --reuse --reuse-inputs 22 --port-buffers $(addprefix --pin ,$(ECO5_PINS))
ECO5_PINS := 'eco3_u_regs._05207_/A=u_regs.done_q' 'eco3_u_regs._05207_/C=u_regs.tap_done_q' \
             'eco3_u_regs._05207_/D=u_regs.tap_done_q' 'eco3_u_regs._08860_/B=u_regs._02951_' \
             'eco3_u_regs._08869_/B=u_regs._02951_'

.PHONY: eco5-change eco5-change-check eco5

eco5-change:
	$(MAKE) eco5-synth
	$(MAKE) eco4
	mkdir -p $(ECO5_DIR)
	$(ECO5_DIFF) --json $(ECO5_DIR)/change.json --tcl $(ECO5_CHANGE) | tee $(ECO5_DIR)/change.log

eco5-change-check:
	$(MAKE) eco5-synth
	$(MAKE) eco4
	mkdir -p $(ECO5_DIR)
	$(ECO5_DIFF) --json $(ECO5_DIR)/change.json --tcl $(ECO5_DIR)/eco5_netlist.tcl > $(ECO5_DIR)/change.log
	diff $(ECO5_CHANGE) $(ECO5_DIR)/eco5_netlist.tcl

# the ECO on release 1.5's signed-off database by release 1.3's sessions, into a folder of its own,
# with repair on release 1.5's extracted wiring from the start
ECO5_DB := $(ECO5_LAYOUT_DIR)/eco5.odb
ECO5_ENV = BUILD_DIR=$(ECO5_LAYOUT_DIR) FLOW_VARIANT=lp ECO_SETUP_MARGIN=0.1 ECO_PINS=$(LP_DIR)/reports/9_eco1_pins.rpt \
           ECO_NAME=eco5 ECO_START=$(ECO4_DB) ECO_CHANGE=$(ECO5_CHANGE) ECO_REPAIR_SPEF=$(ECO4_LAYOUT_DIR)/eco4.spef

eco5: $(ECO5_DB)

$(ECO5_DB): $(call hashed,$(ECO2_SCRIPTS) $(ECO5_CHANGE) flow/settings.tcl flow/lp/settings.tcl flow/clocks.tcl $(SDC_FILES)) $(ECO4_DB)
	$(call eco_round,$(ECO5_ENV),eco5,$(ECO5_LAYOUT_DIR))

.PHONY: eco5-route-diff
eco5-route-diff: $(ECO5_DB)
	$(PYTHON) scripts/route_diff.py $(ECO4_LAYOUT_DIR)/eco4.def $(ECO5_LAYOUT_DIR)/eco5.def \
	  --touched $(ECO5_LAYOUT_DIR)/eco5_routed_nets.txt --list $(ECO5_LAYOUT_DIR)/reports/9_eco5_nets.rpt

# GDS, picture, route and notch checks, equivalence and floorplan check, as release 1.3's
$(eval $(call eco_layout_rules,eco5,ECO5,9_eco5_cells.rpt,eco5_routed_nets.txt,eco5,ECO 5 (added cells and routed nets marked)))

# the ECO's sign-off level: release 1.5's rules with the ECO's folders
ECO5_VARS = RTL_LIST=$(ECO5_RTL_LIST) SYNTH_DIR=$(ECO5_SYNTH_DIR) NETLIST=$(ECO5_SYNTH_DIR)/$(TOP).v \
            FLOW_DIR=$(ECO5_LAYOUT_DIR) BUILD_DIR=$(ECO5_LAYOUT_DIR) FLOW_VARIANT=lp DESIGN_JSON=designs/slc_eco5.json
OWN_CHECKS_slc_eco5 := scan-shift reset-xcheck clock-report eco5-floorplan-check eco5-notch-check eco5-route-check \
                       eco5-equivalence-layout views-check
OWN_SETTINGS_slc_eco5 = $(ECO5_VARS) $(CLOCK_BOUNDS) LAYOUT=eco5 SCAN_DIR=build/scan/eco5 CLOCK_DIR=build/clocks/eco5 \
                        CLOCK_LAYOUT=eco5 CLOCK_SIGNOFF_NAME=slc_eco5 PAIR_VARIANT=eco5
LEVEL_INPUTS_slc_eco5 := eco5-rtl eco5-tb eco5-model eco5-synth lp-eco1 eco5-gds

SOURCE_CHECKS_slc_eco5 := lock,design,bench
signoff-design-slc_eco5: eco5-rtl eco5-tb eco5-model

# CI: the ECO on release 1.5's routed database, with its route, notch and equivalence checks and the
# new bench run on its layout netlist
.PHONY: ci-eco5-layout
ci-eco5-layout:
	$(MAKE) lp-eco1
	$(MAKE) eco4
	$(MAKE) eco5-gds
	$(MAKE) -k eco5-route-check eco5-notch-check eco5-equivalence-layout bench-eco5-netlist
