# release 1.5: the fourth ECO, a functional repair on release 1.4's routed database. Its RTL, bench and
# model are release 1.4's patched copies with the repair's patches applied in copies of their own
ECO4_DIR := build/eco4
ECO4_RTL_LIST := $(ECO4_DIR)/rtl/slc_eco4.f
ECO4_RTL_PATCH := eco/eco4_rtl.patch
ECO4_SYNTH_DIR := build/synth_eco4
ECO4_LAYOUT_DIR := build/slc_eco4

$(eval $(call eco_copy_rules,eco4,ECO4,ECO3))

# the netlist change: the repaired RTL's netlist against release 1.4's layout netlist. The active
# scale's registers take their new load condition whole, since the vectors seldom meet a fit that ends
# after a row 0 has started
ECO4_CHANGE := eco/eco4_netlist.tcl
ECO4_DIFF = $(PYTHON) scripts/eco_diff.py --old $(ECO3_LAYOUT_DIR)/eco3.v --new $(ECO4_SYNTH_DIR)/$(TOP).v \
            --liberty $(ECO2_LIBERTY) --hold scan_en_w=0 --hold scan_mode_w=0 --prefix eco4_ \
            --reuse --reuse-inputs 22 --strict-rebuild $(addprefix --rebuild ,$(ECO4_REBUILD))
ECO4_REBUILD := 'u_engine.u_sequencer.active_scale*'

$(eval $(call eco_repair_rules,eco4,ECO4,eco3,ECO3))

# GDS, picture, route and notch checks, equivalence and floorplan check, as release 1.3's. Release
# 1.4's layout netlist lacks the fit's done register, so its registers can't be paired with the
# repaired netlist's, and a proof against it ends without an answer (eco4-001); the new run's failure
# on it shows the difference instead
$(eval $(call eco_layout_rules,eco4,ECO4,9_eco4_cells.rpt,eco4_routed_nets.txt,eco4,ECO 4 (added cells and routed nets marked)))

# the ECO's sign-off level: release 1.4's rules with the ECO's folders
ECO4_VARS = RTL_LIST=$(ECO4_RTL_LIST) SYNTH_DIR=$(ECO4_SYNTH_DIR) NETLIST=$(ECO4_SYNTH_DIR)/$(TOP).v \
            FLOW_DIR=$(ECO4_LAYOUT_DIR) BUILD_DIR=$(ECO4_LAYOUT_DIR) FLOW_VARIANT=lp DESIGN_JSON=designs/slc_eco4.json
OWN_CHECKS_slc_eco4 := scan-shift reset-xcheck clock-report eco4-floorplan-check eco4-notch-check eco4-route-check \
                       eco4-equivalence-layout views-check
OWN_SETTINGS_slc_eco4 = $(ECO4_VARS) $(CLOCK_BOUNDS) LAYOUT=eco4 SCAN_DIR=build/scan/eco4 CLOCK_DIR=build/clocks/eco4 \
                        CLOCK_LAYOUT=eco4 CLOCK_SIGNOFF_NAME=slc_eco4 PAIR_VARIANT=eco4
LEVEL_INPUTS_slc_eco4 := eco4-rtl eco4-tb eco4-model eco4-synth lp-eco1 eco4-gds

SOURCE_CHECKS_slc_eco4 := lock,design,bench
signoff-design-slc_eco4: eco4-rtl eco4-tb eco4-model
