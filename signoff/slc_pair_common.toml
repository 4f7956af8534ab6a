patience = 4

# each instance is the hardened macro of the level's block folder, timed by its own views, and its
# layout is the stream of the block's last ECO there
[[macro]]
name = "slc"
lef = "$block/slc.lef"
gds = "$block/$block_layout.gds"
lib = { slow = "$block/slc_slow.lib", typical = "$block/slc_typ.lib", fast = "$block/slc_fast.lib" }

# the decks' release set: the kit's extra rules run on one core each, took 92 minutes of a whole run
# of the macro at 206bb35, where they passed, and over 90 minutes on the pair's die without an end
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# virtual clocks of the pair's port budgets, which stand at the mean clock arrival at the blocks'
# registers in each mode, with the limits of the clocks that they stand for
[[timing.clock]]
name = ["pix_clk_io"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["apb_clk_io"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["pix_clk_io"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["apb_clk_io"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# shift-mode port budgets, as in functional mode
[[timing.port]]
name = ["f0_lead_*", "f0_lag_*", "f1_lead_*", "f1_lag_*", "fsync_w"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["f0_out_*", "f1_out_*"]
modes = ["shift"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["fsync_e"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["apbw_*"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# east apb ports: the apb period less 9 ns on the west side, two feedthroughs of 2 ns and the setup uncertainty
[[timing.port]]
name = ["apbe_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = ["apbe_*"]
modes = ["shift"]
input_ns = [0.0, 26.4]
output_ns = [0.0, 26.4]

# scan hop: the lockup latch gives the west side 70% of the period and the east side 30%
[[timing.port]]
name = ["scan_in_w*"]
input_pct = [0.0, 70.0]

[[timing.port]]
name = ["scan_out_e*"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_en_w", "scan_mode_w"]
input_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_en_e", "scan_mode_e"]
modes = ["func"]
output_ns = [0.0, 1.75]

[[timing.port]]
name = ["scan_en_e", "scan_mode_e"]
modes = ["shift"]
output_ns = [0.0, 25.75]

# resets into the macros, each of which releases them through its own reset synchronizers, which
# the macro's own run checks; at this level the macros are cells, so the entries are not verified here
[[crossing]]
scheme = "other"
from = ["pix_rst_n"]
to = ["u_f0.pix_rst_n", "u_f1.pix_rst_n"]
reason = "asserted asynchronously; each macro releases it through its pixel-domain reset synchronizer and clears its pixel reset state on apb_clk through another"

[[crossing]]
scheme = "other"
from = ["apb_rst_n"]
to = ["u_f0.apb_rst_n", "u_f1.apb_rst_n"]
reason = "asserted asynchronously; each macro releases it through its APB-domain reset synchronizer"

[[inserted]]
hold = { scan_en_w = 0, scan_mode_w = 0 }
ports = ["scan_in_w*", "scan_out_e*"]
stage = "layout"
reason = "each instance's chains are stitched in its own layout, after its synthesis"

[power]
workload = "test=workload"

# the pair's register, reset and scan-chain runs, beside the main bench's workload and chain runs
[[extra_bench]]
top = "slc_pair_apb_tb"
files = ["tb/slc_pair_apb_tb.sv"]
plusargs = ["+test=apb", "+test=resets", "+test=chain"]
