include = ["signoff/slc_eco3.limits.toml", "signoff/slc_macro.toml"]
design = "designs/slc_eco3.json"

# release 1.4: release 1.3's routed database with the repair ECO, made by release 1.3's ECO sessions
# (mk/eco3.mk). Its RTL and bench are patched copies that make writes into build/eco3; the logic checks
# read the repaired RTL's netlist
[files]
synth = "build/synth_eco3/slc.v"
def = "build/slc_eco3/eco3.def"
gds = "build/slc_eco3/eco3.gds"

[decks]
extra_rules = false

# release 1.3's signed-off layout: the chip keeps its ports, pins, outline and clock tree
[frozen]
start = "build/slc_eco2/eco2.def"
keep = ["ports", "pin_order", "outline", "pins", "clock_tree"]

# the ECO's own targets (run record eco3-002), each the sum of what the ECO's own reports list before
# the sign-off run. Cells: the change list adds 836 and removes 771; repair of the changed nets in the
# first round, with their slew bounded at 1.0 ns and a setup margin of 0.1 ns at sign-off's slow
# capacitance, adds 282 buffers (reports/9_eco3_change_cells.rpt), and the second round's repair on
# the extracted wiring 4 (reports/9_eco3_cells.rpt); no kept cell is moved or resized
[[goal]]
figure = "cells_added"
max = 1122

[[goal]]
figure = "cells_removed"
max = 771

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# nets rerouted: a net counts when its wiring differs from release 1.3's or it exists in only one of
# the layouts. The routing sessions hold every other net as fixed metal, so the count is 771 nets gone
# with the removed cells' outputs, 1,122 new nets (one for each new cell), and 1,533 kept nets whose
# connections the change or repair altered or that were released where held wiring shut in a new
# cell's pin or stood beside a router violation (reports/9_eco3_nets.rpt, make eco3-route-diff)
[[goal]]
figure = "nets_rerouted"
max = 3426

# release 1.3's logic planted back into the repaired copy must fail the bench
[[fault]]
name = "release_1_3_regs"
build = "cp build/eco2/rtl/lp/slc_regs.sv build/eco3/rtl/lp/slc_regs.sv"
fails = "bench"

[[fault]]
name = "release_1_3_correction"
build = "cp build/eco2/rtl/slc_correction.sv build/eco3/rtl/slc_correction.sv"
fails = "bench"

[[fault]]
name = "release_1_3_sequencer"
build = "cp build/eco2/rtl/lp/slc_sequencer.sv build/eco2/rtl/lp/slc_stray_engine.sv build/eco3/rtl/lp/ && cp build/eco2/rtl/lp/slc.sv build/eco3/rtl/lp/slc.sv"
fails = "bench"
