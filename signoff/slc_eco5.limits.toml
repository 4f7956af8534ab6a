# Stray-light correction macro after its fifth ECO, a functional repair on release 1.5: the specification's limits, as for the low-power revision, and the power budget of the chip.
kind = "block"
kit = "ihp-sg13g2"
cells = 200000                  # ceiling: twice the planned 100,000 placed cells

[limits]
ir_drop_pct = 2.0               # 3% per rail, of which 2% inside the macro and 1% in the chip grid above it

[routing]
top_layer = "TopMetal1"         # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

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
name = ["lead_*", "lag_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["out_*"]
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

# Throughput, latency and stray-row time, from the workload run of the bench
[[goal]]
figure = "bench_frame_cycles"
max = 416000

[[goal]]
figure = "bench_latency_cycles"
max = 7

[[goal]]
figure = "bench_row_cycles"
max = 3200

# Outline at RTL freeze: the bounding box of the L that 63% starting utilization gives (3.94 mm2),
# about 1.3:1 wide
[[goal]]
figure = "die_area_um2"
max = 3960000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.25
max = 1.35

# Workload power of the low-power revision: at most 69.0 mW, 10% below release 1.0's 76.7 mW
[[goal]]
figure = "power_mw"
max = 69.0
