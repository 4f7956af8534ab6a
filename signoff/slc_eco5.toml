include = ["signoff/slc_eco5.limits.toml", "signoff/slc_macro.toml"]
design = "designs/slc_eco5.json"

# release 1.6: release 1.5's routed database with the repair ECO, made by release 1.3's ECO sessions
# (mk/eco5.mk). Its RTL and bench are patched copies that make writes into build/eco5; the logic checks
# read the repaired RTL's netlist
[files]
synth = "build/synth_eco5/slc.v"
def = "build/slc_eco5/eco5.def"
gds = "build/slc_eco5/eco5.gds"

[decks]
extra_rules = false

# release 1.5's signed-off layout: the chip keeps its ports, pins, outline and clock tree. The two
# registers that the change adds are the tree's only new sinks
[frozen]
start = "build/slc_eco4/eco4.def"
keep = ["ports", "pin_order", "outline", "pins", "clock_tree"]
except = ["u_regs.answered_q$_SDFF_PP0_", "u_regs.tap_done_q$_DFF_PN0_"]
reason = "the registers that the change adds are new sinks of existing clock-tree leaves, which keep their buffers and places"

# the ECO's own targets (run record eco5-001), each the sum of what the ECO's own reports list before
# the sign-off run. Cells: the change list adds 11 and removes none; repair of the changed nets on
# release 1.5's extracted wiring adds 2 buffers (reports/9_eco5_cells.rpt); no kept cell is moved or
# resized
[[goal]]
figure = "cells_added"
max = 13

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# nets rerouted: 13 new nets and 23 kept nets whose connections changed or that were released where
# held wiring shut in a new cell's pin (reports/9_eco5_nets.rpt, make eco5-route-diff)
[[goal]]
figure = "nets_rerouted"
max = 36

# release 1.5's tap gate and read data load planted back into the repaired copy must each fail the
# new run, which the sign-off bench's twelve runs leave out
[[fault]]
name = "release_1_5_tap_gate"
build = "sed -i 's/assign tap_write = done_q & tap_done_q;/assign tap_write = pending \\& reg_write \\& !armed_q \\& rst_n;/' build/eco5/rtl/lp/slc_regs.sv"
command = "make bench-eco5-planted"
says = "FAIL  tap_reset_race"

[[fault]]
name = "release_1_5_read_data_load"
build = "sed -i 's/if (pending & !answered_q & rst_n) begin/if (pending \\& rst_n) begin/' build/eco5/rtl/lp/slc_regs.sv"
command = "make bench-eco5-planted"
says = "FAIL  tap_reset_race"

# release 1.3's logic planted back must still fail the bench
[[fault]]
name = "release_1_3_regs"
build = "cp build/eco2/rtl/lp/slc_regs.sv build/eco5/rtl/lp/slc_regs.sv"
fails = "bench"

[[fault]]
name = "release_1_3_correction"
build = "cp build/eco2/rtl/slc_correction.sv build/eco5/rtl/slc_correction.sv"
fails = "bench"

[[fault]]
name = "release_1_3_sequencer"
build = "cp build/eco2/rtl/lp/slc_sequencer.sv build/eco2/rtl/lp/slc_stray_engine.sv build/eco5/rtl/lp/ && cp build/eco2/rtl/lp/slc.sv build/eco5/rtl/lp/slc.sv"
fails = "bench"
