# release 1.6: the fifth ECO, a functional repair on release 1.5's routed database. Its RTL, bench and
# model are release 1.5's patched copies with the repair's patches applied in copies of their own
ECO5_DIR := build/eco5
ECO5_RTL_LIST := $(ECO5_DIR)/rtl/slc_eco5.f
ECO5_RTL_PATCH := eco/eco5_rtl.patch
ECO5_SYNTH_DIR := build/synth_eco5
ECO5_LAYOUT_DIR := build/slc_eco5

$(eval $(call eco_copy_rules,eco5,ECO5,ECO4))

# the netlist change: the repaired RTL's netlist against release 1.5's layout netlist, new cells on an
# input port behind the port's buffer. The tap bank's select (write, pending, aligned, reset and not
# armed) keeps its cell and takes done_q and tap_done_q in place of the write, the reset and the
# arming, and the two cells of the read data's enable take the new enable in place of the reset, since
# neither function stands as one net in the new netlist
ECO5_CHANGE := eco/eco5_netlist.tcl
ECO5_DIFF = $(PYTHON) scripts/eco_diff.py --old $(ECO4_LAYOUT_DIR)/eco4.v --new $(ECO5_SYNTH_DIR)/$(TOP).v \
            --liberty $(ECO2_LIBERTY) --hold scan_en_w=0 --hold scan_mode_w=0 --prefix eco5_ \
            --reuse --reuse-inputs 22 --port-buffers $(addprefix --pin ,$(ECO5_PINS))
ECO5_PINS := 'eco3_u_regs._05207_/A=u_regs.done_q' 'eco3_u_regs._05207_/C=u_regs.tap_done_q' \
             'eco3_u_regs._05207_/D=u_regs.tap_done_q' 'eco3_u_regs._08860_/B=u_regs._02951_' \
             'eco3_u_regs._08869_/B=u_regs._02951_'

$(eval $(call eco_repair_rules,eco5,ECO5,eco4,ECO4))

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
