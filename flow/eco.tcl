source flow/settings.tcl
source flow/clocks.tcl

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/7_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}
set reports $build_dir/reports
read_spef $build_dir/7_route.spef

# what the routed layout leaves: setup, hold with the repair's margin, and the electrical limits
proc eco_violations {hold_target} {
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  with_output_to_variable checks {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set electrical [regexp -all -line {\(VIOLATED\)} $checks]
  return [list $setup $hold $electrical [expr {$setup < 0 || $hold < $hold_target || $electrical > 0}]]
}

set hold_target [env_or ECO_HOLD_MARGIN 0.0]
lassign [eco_violations $hold_target] setup hold electrical repair
puts [format "eco: routed layout, setup %.3f ns, hold %.3f ns, %d electrical violations" $setup $hold $electrical]

if {!$repair} {
  # nothing to mend: the routed layout is the final one, file for file
  foreach suffix {odb def v spef} {
    file copy -force $build_dir/7_route.$suffix $build_dir/final.$suffix
  }
  foreach report {7_route.rpt 7_route_drc.rpt 7_route_antennas.rpt 7_route_gates.rpt} {
    file copy -force $reports/$report $reports/[string map {7_route 8_eco} $report]
  }
  puts "eco: nothing to repair"
  exit
}

# a round on the routed database: only new and changed cells move, and only their nets are routed
# again, so the rest of the routing stands as the router left it
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_target
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && \
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $reports/8_eco_drc.rpt -droute_time_limit $route_time_limit
set antenna_violations [check_antennas -report_file $reports/8_eco_antennas.rpt]
set violations [open $reports/8_eco_drc.rpt]
puts "eco: [regexp -all {violation type} [read $violations]] router violations, $antenna_violations antenna violations"
close $violations

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corner_slacks $reports/8_eco.rpt
report_worst_slack -max >> $reports/8_eco.rpt
report_tns -max >> $reports/8_eco.rpt
report_worst_slack -min >> $reports/8_eco.rpt
report_tns -min >> $reports/8_eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/8_eco.rpt
report_gate_enables $reports/8_eco_gates.rpt slow
lassign [eco_violations $hold_target] setup hold electrical left
puts [format "eco: repaired layout, setup %.3f ns, hold %.3f ns, %d electrical violations" $setup $hold $electrical]
if {$left} {
  error "eco: the repaired layout still misses setup, hold or an electrical limit"
}
