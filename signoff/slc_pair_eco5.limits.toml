# Array test top on the fifth ECO of the low-power revision: two abutted stray-light correction macros, one per modulation frequency.
kind = "block"
kit = "ihp-sg13g2"
cells = 2500                    # ceiling: twice the top's own 1,250 port, clock, hold, tie and antenna cells

[limits]
ir_drop_pct = 1.0               # the chip grid's share of the 3% per rail; each macro has its own 2%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"  # the chip's supply layer above the macros

# Functional mode
[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Scan shift, both clocks at 25 MHz
[[timing.clock]]
name = ["pix_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["apb_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets
[[timing.port]]
name = ["f0_lead_*", "f0_lag_*", "f1_lead_*", "f1_lag_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["f0_out_*", "f1_out_*"]
modes = ["func"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["apbw_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["fsync_w"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["fsync_e"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name = ["pix_clk", "apb_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0
