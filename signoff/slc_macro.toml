patience = 4

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/slc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_shift.sdc"]

# shift-mode port budgets, as in functional mode
[[timing.port]]
name = ["lead_*", "lag_*", "fsync_w"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["fsync_e"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["apbw_*"]
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# the strap is decoded with apbw_paddr[12] and shares its budget
[[timing.port]]
name = ["inst_id"]
input_ns = [0.0, 11.0]

# east apb ports: the apb period less 11 ns on the west side, 2 ns of feedthrough and the setup uncertainty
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
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["scan_en_e", "scan_mode_e"]
modes = ["shift"]
output_ns = [0.0, 27.75]

# apb to pixel clock
[[crossing]]
scheme = "synchroniser"
from = ["u_regs*corr_en_q*", "u_regs*fit_en_q*"]
reason = "CTRL bits are quasi-static and pass a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*commit_req_q*"]
reason = "commit request, four-phase with the acknowledge, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*readback_req_q*"]
reason = "readback request, four-phase with the acknowledge, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs*tap_q*"]
gated_by = ["u_commit_req_sync*"]
reason = "pending taps are held stable while a commit is armed, and loaded only at a row 0 start after the synchronized commit request is sampled"

# pixel to apb clock
[[crossing]]
scheme = "synchroniser"
from = ["u_engine*commit_ack*"]
reason = "commit acknowledge, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_readback*ack_q*"]
reason = "readback acknowledge, through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_readback*transfer_*"]
gated_by = ["u_readback_ack_sync*"]
reason = "the transfer register is loaded once per request and held until the request falls, and is read only after the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset_sync*"]
modes = ["func"]
reason = "asserted asynchronously, released through the pixel domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_state_sync*"]
modes = ["func"]
reason = "pixel reset state, set at once in the APB domain and cleared through a two-flop reset synchronizer on apb_clk"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the APB domain's two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["pix_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "scan_mode holds every synchronized reset released in shift, and the chains pass through the synchronizer flops"

[[inserted]]
hold = { scan_en_w = 0, scan_mode_w = 0 }
ports = ["scan_in_w*", "scan_out_e*"]
stage = "layout"
reason = "the RTL holds the chains empty; flops are swapped for scan flops after the floorplan and stitched by location after global placement"

[[allow]]
what = "latch"
names = ["u_lockup*"]
reason = "each scan chain ends in a lockup latch, open while its clock is low, for half a shift cycle of hold into the east neighbour"

[power]
workload = "test=workload"
