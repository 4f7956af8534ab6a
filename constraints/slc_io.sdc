# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {pix_clk apb_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set apb_outside [at_mean_arrival apb_clk]

# pixel streams, north edge and notch
set stream_in [get_ports {lead_* lag_*}]
set stream_out [get_ports out_*]
set_input_delay {*}$pix_outside -max 4.0 $stream_in
set_input_delay {*}$pix_outside -min 0.0 $stream_in
set_output_delay {*}$pix_outside -max 2.8 $stream_out
set_output_delay {*}$pix_outside -min 0.0 $stream_out

# apb, west edge, and the instance strap
# 9 ns outside the pair plus 2 ns through the west neighbour's feedthrough
set apb_in [get_ports {apbw_psel apbw_penable apbw_pwrite apbw_paddr* apbw_pwdata* inst_id}]
set apb_out [get_ports {apbw_prdata* apbw_pready apbw_pslverr}]
set_input_delay {*}$apb_outside -max 11.0 $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set_output_delay {*}$apb_outside -max 11.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# apb feedthroughs, east edge
# the east ports meet only the feedthroughs, so they get what the apb period leaves after the
# west budget and 2 ns inside. this bounds each feedthrough to 2 ns as a clocked path, because a
# set_max_delay between two ports would count their port budgets as well.
set feedthrough [expr {$apb_period - 0.6 - 11.0 - 2.0}]
set request_out [get_ports {apbe_psel apbe_penable apbe_pwrite apbe_paddr* apbe_pwdata*}]
set return_in [get_ports {apbe_prdata* apbe_pready apbe_pslverr}]
set_output_delay {*}$apb_outside -max $feedthrough $request_out
set_output_delay {*}$apb_outside -min 0.0 $request_out
set_input_delay {*}$apb_outside -max $feedthrough $return_in
set_input_delay {*}$apb_outside -min 0.0 $return_in

# frame sync
set_input_delay {*}$pix_outside -max 4.0 [get_ports fsync_w]
set_input_delay {*}$pix_outside -min 0.0 [get_ports fsync_w]
set_output_delay {*}$pix_outside -max 4.0 [get_ports fsync_e]
set_output_delay {*}$pix_outside -min 0.0 [get_ports fsync_e]

# scan chains, six on pix_clk and two on apb_clk
# each chain ends in a lockup latch that opens half a cycle after the last flop, so the hop into
# the east neighbour gives 70% of the period to the west side and 30% to the east side
set pix_chain_in [get_ports {scan_in_w[0] scan_in_w[1] scan_in_w[2] scan_in_w[3] scan_in_w[4] scan_in_w[5]}]
set pix_chain_out [get_ports {scan_out_e[0] scan_out_e[1] scan_out_e[2] scan_out_e[3] scan_out_e[4] scan_out_e[5]}]
set apb_chain_in [get_ports {scan_in_w[6] scan_in_w[7]}]
set apb_chain_out [get_ports {scan_out_e[6] scan_out_e[7]}]
set_input_delay {*}$pix_outside -max [expr {0.7 * $pix_period}] $pix_chain_in
set_input_delay {*}$pix_outside -min 0.0 $pix_chain_in
set_output_delay {*}$pix_outside -max [expr {0.3 * $pix_period}] $pix_chain_out
set_output_delay {*}$pix_outside -min 0.0 $pix_chain_out
set_input_delay {*}$apb_outside -max [expr {0.7 * $apb_period}] $apb_chain_in
set_input_delay {*}$apb_outside -min 0.0 $apb_chain_in
set_output_delay {*}$apb_outside -max [expr {0.3 * $apb_period}] $apb_chain_out
set_output_delay {*}$apb_outside -min 0.0 $apb_chain_out

# scan enables, passed through to the east neighbour with 2 ns inside as the apb request is
set scan_control_in [get_ports {scan_en_w scan_mode_w}]
set scan_control_out [get_ports {scan_en_e scan_mode_e}]
set_input_delay {*}$pix_outside -max [expr {0.25 * $pix_period}] $scan_control_in
set_input_delay {*}$pix_outside -min 0.0 $scan_control_in
set_output_delay {*}$pix_outside -max [expr {0.75 * $pix_period - 0.25 - 2.0}] $scan_control_out
set_output_delay {*}$pix_outside -min 0.0 $scan_control_out
