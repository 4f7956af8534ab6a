# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {pix_clk apb_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival at the blocks' registers, to which a chip balances
# its own registers. timed flat, the helper finds the register nearest that mean
source /opt/signoff/sdc.tcl
set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$built && [get_property [get_cells u_f0] is_hierarchical]} {
  set pix_outside [at_mean_arrival pix_clk]
  set apb_outside [at_mean_arrival apb_clk]
} else {
  # with the blocks as their views, the timer sees none of their registers. the views' clock-tree-path
  # arcs hold the block's insertion, but the timer takes them out of the arcs only for ideal clocks,
  # and neither the helper nor sign-off's check of the budgets reads them, so each budget counts from
  # a virtual clock. before the tree it has no latency, as the blocks' registers then sit at the ideal
  # edge. after it, its latency is the arrival at the blocks' clock pins plus the block's own
  # insertion behind them, derated as every delay is
  create_clock -name pix_clk_io -period $pix_period
  create_clock -name apb_clk_io -period $apb_period
  set_clock_uncertainty -setup 0.25 [get_clocks pix_clk_io]
  set_clock_uncertainty -setup 0.6 [get_clocks apb_clk_io]
  set_clock_uncertainty -hold 0.05 [get_clocks {pix_clk_io apb_clk_io}]
  if {$built} {
    # corner of this reading: sign-off names it, the pair flow sets pair_corner, and a session that
    # holds one view of the block reads it from the view's name
    if {[info exists ::SIGNOFF_CORNER]} {
      set corner [lindex [split $::SIGNOFF_CORNER _] 0]
    } elseif {[info exists ::pair_corner]} {
      set corner $::pair_corner
    } else {
      set corner {}
      foreach name {slow typ fast} {
        if {[llength [get_libs -quiet slc_$name]]} {
          lappend corner $name
        }
      }
    }
    if {![info exists block_insertion_file]} {
      set block_insertion_file slc_pair_insertion.sdc
    }
    source [file join $here $block_insertion_file]
    if {![dict exists $block_insertion $corner]} {
      error "slc_pair_io.sdc: no block insertion for corner '$corner'; name one of [dict keys $block_insertion] in pair_corner"
    }
    set scene {}
    if {[llength [get_scenes $corner]]} {
      set scene [list -scene $corner]
    }
    set_propagated_clock [get_clocks {pix_clk apb_clk}]
    foreach clock {pix_clk apb_clk} {
      set early {}
      set late {}
      foreach pin [get_pins [list u_f0/$clock u_f1/$clock]] {
        with_output_to_variable text [list report_arrival {*}$scene -digits 6 $pin]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> pin_early pin_late]} {
          error "slc_pair_io.sdc: no rise arrival of $clock at [get_full_name $pin]"
        }
        lappend early $pin_early
        lappend late $pin_late
      }
      set insertion [dict get $block_insertion $corner $clock]
      set_clock_latency -source -early [expr {[tcl::mathfunc::min {*}$early] + 0.95 * $insertion}] [get_clocks ${clock}_io]
      set_clock_latency -source -late [expr {[tcl::mathfunc::max {*}$late] + 1.05 * $insertion}] [get_clocks ${clock}_io]
    }
  }
  set pix_outside [list -clock pix_clk_io]
  set apb_outside [list -clock apb_clk_io]
}

proc budget_in {outside max ports} {
  set_input_delay {*}$outside -max $max $ports
  set_input_delay {*}$outside -min 0.0 $ports
}
proc budget_out {outside max ports} {
  set_output_delay {*}$outside -max $max $ports
  set_output_delay {*}$outside -min 0.0 $ports
}

# pixel streams of both instances
set stream_in [get_ports {f0_lead_* f0_lag_* f1_lead_* f1_lag_*}]
set stream_out [get_ports {f0_out_* f1_out_*}]
budget_in $pix_outside 4.0 $stream_in
budget_out $pix_outside 2.8 $stream_out

# apb, west edge of u_f0
set apb_in [get_ports {apbw_psel apbw_penable apbw_pwrite apbw_paddr* apbw_pwdata*}]
set apb_out [get_ports {apbw_prdata* apbw_pready apbw_pslverr}]
budget_in $apb_outside 9.0 $apb_in
budget_out $apb_outside 9.0 $apb_out

# apb feedthroughs, east edge of u_f1
# the east ports meet only the two instances' feedthroughs, so they get what the apb period leaves
# after the west budget and 2 ns inside each instance
set feedthrough [expr {$apb_period - 0.6 - 9.0 - 4.0}]
set request_out [get_ports {apbe_psel apbe_penable apbe_pwrite apbe_paddr* apbe_pwdata*}]
set return_in [get_ports {apbe_prdata* apbe_pready apbe_pslverr}]
budget_out $apb_outside $feedthrough $request_out
budget_in $apb_outside $feedthrough $return_in

# frame sync
budget_in $pix_outside 4.0 [get_ports fsync_w]
budget_out $pix_outside 4.0 [get_ports fsync_e]

# scan chains, six on pix_clk and two on apb_clk
# the split of each period is the instance's, since the chains enter u_f0 and leave u_f1 alike
set pix_chain_in [get_ports {scan_in_w[0] scan_in_w[1] scan_in_w[2] scan_in_w[3] scan_in_w[4] scan_in_w[5]}]
set pix_chain_out [get_ports {scan_out_e[0] scan_out_e[1] scan_out_e[2] scan_out_e[3] scan_out_e[4] scan_out_e[5]}]
set apb_chain_in [get_ports {scan_in_w[6] scan_in_w[7]}]
set apb_chain_out [get_ports {scan_out_e[6] scan_out_e[7]}]
budget_in $pix_outside [expr {0.7 * $pix_period}] $pix_chain_in
budget_out $pix_outside [expr {0.3 * $pix_period}] $pix_chain_out
budget_in $apb_outside [expr {0.7 * $apb_period}] $apb_chain_in
budget_out $apb_outside [expr {0.3 * $apb_period}] $apb_chain_out

# scan enables, through both instances with 2 ns inside each
set scan_control_in [get_ports {scan_en_w scan_mode_w}]
set scan_control_out [get_ports {scan_en_e scan_mode_e}]
budget_in $pix_outside [expr {0.25 * $pix_period}] $scan_control_in
budget_out $pix_outside [expr {0.75 * $pix_period - 0.25 - 4.0}] $scan_control_out
