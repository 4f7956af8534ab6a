source flow/pair/settings.tcl
source flow/pair/corners.tcl
source flow/pair/notch.tcl

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $build_dir/3_place.odb
define_corner_scenes
read_corner_constraints $sdc_file
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set reports $build_dir/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_h [expr {[[$block getDieArea] yMax] / double($dbu)}]

# clock distribution by hand: a root buffer below each clock port, which sits midway between the two
# blocks' clock pins, and a leaf buffer above each pin, so that both branches have the same cells and
# the same length; the blocks' own trees add their insertion behind it
proc build_clock {port} {
  global block dbu die_h north_band halo_y clock_root_cell clock_leaf_cell clock_layers
  set bterm [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  set cells {}
  lappend cells [insert_buffer -buffer_cell $clock_root_cell -net $port -location [list $port_x [expr {$die_h - $north_band / 2}]] \
    -buffer_name ${port}_root -net_name ${port}_trunk]
  foreach iterm $loads {
    set inst [[$iterm getInst] getName]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[[[$iterm getInst] getBBox] yMax] / double($dbu) + 2 * $halo_y}]
    lappend cells [insert_buffer -buffer_cell $clock_leaf_cell -load_pins [get_pins $inst/[[$iterm getMTerm] getName]] \
      -location [list $x $y] -buffer_name ${port}_leaf_$inst -net_name ${port}_$inst]
  }
  set_net_routing -layers $clock_layers [get_nets ${port}_trunk*]
  return $cells
}

set clock_cells {}
foreach port {pix_clk apb_clk} {
  set clock_cells [concat $clock_cells [build_clock $port]]
}
detailed_placement
foreach cell $clock_cells {
  set inst [$block findInst [get_full_name $cell]]
  $inst setPlacementStatus LOCKED
  set_dont_touch $cell
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      set_dont_touch [get_nets [[$iterm getNet] getName]]
    }
  }
}

# timing on the built tree at both corners, with the wires estimated before the constraints are read,
# since the port budgets' virtual clocks take the arrival at the blocks' clock pins then
estimate_parasitics -placement
set ::clock_tree_built 1
read_corner_constraints $sdc_file
report_checks -path_delay max -group_path_count $report_paths -format end > $reports/4_cts_unrepaired_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -format end > $reports/4_cts_unrepaired_hold.rpt

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_pair_placement $reports/4_cts_check.json
estimate_parasitics -placement

# clock arrival at each block's clock pin, at each corner
set out [open $reports/4_cts_clocks.rpt w]
foreach corner {slow fast} {
  foreach pin [get_pins -of_objects [get_cells {u_f0 u_f1}] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {![regexp {/(pix_clk|apb_clk)$} $name]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    puts $out "$corner $name [string trim [lindex [regexp -inline -line {^.*r.*$} $text] 0]]"
  }
}
close $out

report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts.rpt
report_worst_slack -max >> $reports/4_cts.rpt
report_worst_slack -min >> $reports/4_cts.rpt
report_checks -path_delay max -group_path_count $report_paths -format end > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -format end > $reports/4_cts_hold.rpt

write_db $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
