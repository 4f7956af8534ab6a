include = ["signoff/slc_eco4.limits.toml", "signoff/slc_macro.toml"]
design = "designs/slc_eco4.json"

# release 1.5: release 1.4's routed database with the repair ECO, made by release 1.3's ECO sessions
# (mk/eco4.mk). Its RTL and bench are patched copies that make writes into build/eco4; the logic checks
# read the repaired RTL's netlist
[files]
synth = "build/synth_eco4/slc.v"
def = "build/slc_eco4/eco4.def"
gds = "build/slc_eco4/eco4.gds"

[decks]
extra_rules = false

# release 1.4's signed-off layout: the chip keeps its ports, pins, outline and clock tree. The fit's
# done register, which release 1.4 left without a load and synthesis removed, is the tree's only new
# sink
[frozen]
start = "build/slc_eco3/eco3.def"
keep = ["ports", "pin_order", "outline", "pins", "clock_tree"]
except = ["u_fit.fit_done$_DFF_PN0_"]
reason = "the register that the change adds is a new sink of an existing clock-tree leaf, which keeps its buffers and place"

# the ECO's own targets (run record eco4-001), each the sum of what the ECO's own reports list before
# the sign-off run. Cells: the change list adds 88 and removes 75; repair of the changed nets on
# release 1.4's extracted wiring adds 6 buffers (reports/9_eco4_cells.rpt); no kept cell is moved or
# resized
[[goal]]
figure = "cells_added"
max = 94

[[goal]]
figure = "cells_removed"
max = 75

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# nets rerouted: 75 nets gone with the removed cells' outputs, 94 new nets, and 123 kept nets whose
# connections changed or that were released where held wiring shut in a new cell's pin
# (reports/9_eco4_nets.rpt, make eco4-route-diff)
[[goal]]
figure = "nets_rerouted"
max = 292

# release 1.4's scale load planted back into the repaired copy must fail the new run, which the
# sign-off bench's twelve runs leave out
[[fault]]
name = "release_1_4_sequencer"
build = "cp build/eco3/rtl/lp/slc_sequencer.sv build/eco3/rtl/lp/slc_stray_engine.sv build/eco3/rtl/lp/slc.sv build/eco4/rtl/lp/"
command = "make bench-eco4-planted"
says = "FAIL  row0_fault"

# release 1.3's logic planted back must still fail the bench
[[fault]]
name = "release_1_3_regs"
build = "cp build/eco2/rtl/lp/slc_regs.sv build/eco4/rtl/lp/slc_regs.sv"
fails = "bench"

[[fault]]
name = "release_1_3_correction"
build = "cp build/eco2/rtl/slc_correction.sv build/eco4/rtl/slc_correction.sv"
fails = "bench"

[[fault]]
name = "release_1_3_sequencer"
build = "cp build/eco2/rtl/lp/slc_sequencer.sv build/eco2/rtl/lp/slc_stray_engine.sv build/eco4/rtl/lp/ && cp build/eco2/rtl/lp/slc.sv build/eco4/rtl/lp/slc.sv"
fails = "bench"
