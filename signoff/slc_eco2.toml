include = ["signoff/slc_eco2.limits.toml", "signoff/slc_macro.toml"]
design = "designs/slc_eco2.json"

# release 1.3: release 1.2's routed database with the functional ECO of eco/eco2.tcl. Its RTL and bench
# are patched copies that make writes into build/eco2; the logic checks read the patched RTL's netlist
[files]
synth = "build/synth_eco2/slc.v"
def = "build/slc_eco2/eco2.def"
gds = "build/slc_eco2/eco2.gds"

[decks]
extra_rules = false

# release 1.2's signed-off layout: the chip keeps its ports, pins, outline and clock tree. The new
# registers are the clock tree's only new sinks; every kept cell stays where it was, which the goal
# on moved cells holds, since the frozen placement item would also count the removed gates
[frozen]
start = "build/slc_lp/eco1.def"
keep = ["ports", "pin_order", "outline", "pins", "clock_tree"]
except = ["u_correction.idle_count[10]$_DFFE_PN0P_", "u_correction.idle_count[11]$_DFFE_PN0P_",
          "u_correction.idle_count[12]$_DFFE_PN0P_", "u_correction.idle_count[13]$_DFFE_PN0P_",
          "u_correction.idle_count[14]$_DFFE_PN0P_", "u_correction.idle_count[15]$_DFFE_PN0P_",
          "u_lead_intake.frame_fault$_DFF_PP0_"]
reason = "the seven registers that the change adds are new sinks of existing clock-tree leaves, which keep their buffers and places"

# the ECO's own targets (run records eco2-001 to eco2-003), each the sum of what the ECO's own reports
# list before the sign-off run. Cells: the change list adds 367 and removes 226; repair of the changed
# nets, which bounds their slew at 1.0 ns and then closes the changed paths at sign-off's slow
# capacitance, adds 37 buffers (reports/9_eco2_cells.rpt), and moves or resizes no kept cell
[[goal]]
figure = "cells_added"
max = 404

[[goal]]
figure = "cells_removed"
max = 226

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# nets rerouted: a net counts when its wiring differs from release 1.2's or it exists in only one of
# the layouts. The routing session holds every other net as fixed metal (eco/eco2_route.tcl), so the
# count is 226 nets gone with the removed cells' outputs, 404 new nets (one for each new cell), 151
# kept nets whose connections the change, the new registers or repair altered (with the new nets,
# the 555 'rerouted' lines of the cells report), and 68 kept nets released where held wiring shut in
# a new cell's pin (eco2_released_nets.txt). The first derivation (835: 740 nets of the change list,
# 35 of the registers, 60 for repair) did not allow for the 118 untouched kept nets that the router
# ripped up beside the changed ones when every net was open to it (eco2-002); the second (810) held
# for the layout of eco2-002, which missed setup at sign-off (signoff-009)
[[goal]]
figure = "nets_rerouted"
max = 849

# release 1.2's logic planted back into the patched copy must fail the bench
[[fault]]
name = "release_1_2_idle_limit"
build = "cp rtl/slc_correction.sv build/eco2/rtl/slc_correction.sv"
fails = "bench"

[[fault]]
name = "release_1_2_lead_fault"
build = "cp rtl/slc_intake.sv build/eco2/rtl/slc_intake.sv && cp rtl/lp/slc.sv build/eco2/rtl/lp/slc.sv"
fails = "bench"
