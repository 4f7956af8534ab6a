# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {pix_clk apb_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# the pair has no registers of its own, so once its clocks are distributed the ports count from the
# clocks' arrival at the west block's clock pins, where the blocks take over; without this the
# top's distribution would count against every port budget on top of the blocks' own trees
source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set apb_outside [at_mean_arrival apb_clk]
# timed flat, u_f0 is a module, whose pins can't be reference pins: the first cell inside on the
# clock net stands for the block's pin, the antenna diode aside
proc block_clock_pin {name} {
  if {![get_property [get_cells u_f0] is_hierarchical]} {
    return [get_pins u_f0/$name]
  }
  foreach pin [get_pins -of_objects [get_nets u_f0/$name] -filter "direction == input"] {
    if {![string match *antenna* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
      return $pin
    }
  }
  error "no cell inside u_f0 on its clock net $name"
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set pix_outside [list -clock pix_clk -reference_pin [block_clock_pin pix_clk]]
  set apb_outside [list -clock apb_clk -reference_pin [block_clock_pin apb_clk]]
}

# pixel streams of both instances
set stream_in [get_ports {f0_lead_* f0_lag_* f1_lead_* f1_lag_*}]
set stream_out [get_ports {f0_out_* f1_out_*}]
set_input_delay {*}$pix_outside -max 4.0 $stream_in
set_input_delay {*}$pix_outside -min 0.0 $stream_in
set_output_delay {*}$pix_outside -max 2.8 $stream_out
set_output_delay {*}$pix_outside -min 0.0 $stream_out

# apb, west edge of u_f0
set apb_in [get_ports {apbw_psel apbw_penable apbw_pwrite apbw_paddr* apbw_pwdata*}]
set apb_out [get_ports {apbw_prdata* apbw_pready apbw_pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_in
set_input_delay {*}$apb_outside -min 0.0 $apb_in
set_output_delay {*}$apb_outside -max 9.0 $apb_out
set_output_delay {*}$apb_outside -min 0.0 $apb_out

# apb feedthroughs, east edge of u_f1
# the east ports meet only the two instances' feedthroughs, so they get what the apb period leaves
# after the west budget and 2 ns inside each instance
set feedthrough [expr {$apb_period - 0.6 - 9.0 - 4.0}]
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
# the split of each period is the instance's, since the chains enter u_f0 and leave u_f1 alike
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

# scan enables, through both instances with 2 ns inside each
set scan_control_in [get_ports {scan_en_w scan_mode_w}]
set scan_control_out [get_ports {scan_en_e scan_mode_e}]
set_input_delay {*}$pix_outside -max [expr {0.25 * $pix_period}] $scan_control_in
set_input_delay {*}$pix_outside -min 0.0 $scan_control_in
set_output_delay {*}$pix_outside -max [expr {0.75 * $pix_period - 0.25 - 4.0}] $scan_control_out
set_output_delay {*}$pix_outside -min 0.0 $scan_control_out
