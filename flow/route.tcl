source flow/settings.tcl
source flow/clocks.tcl

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/6_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}
set reports $build_dir/reports
file mkdir $reports

# global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# without -allow_congestion the router stops on overflow, which is the gate's signal below, since it
# writes no congestion report for a route without overflow
# the database carries an earlier route's congestion markers, which the router would write into this
# route's report
set old_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $old_markers
}
file delete -force $reports/7_groute_congestion.rpt
set congested {}
# the full count of rounds, since the router's early end left single edges of one track over
if {[catch {global_route -congestion_iterations $groute_rounds -congestion_report_file $reports/7_groute_congestion.rpt} message]} {
  lappend congested "first route: $message"
  global_route -allow_congestion -congestion_report_file $reports/7_groute_congestion.rpt
}
estimate_parasitics -global_routing
report_corner_slacks $reports/7_groute_unrepaired.rpt

# repair on the routed wires, then the routes of what it changed
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[catch {global_route -end_incremental} message]} {
  lappend congested "after repair: $message"
}
estimate_parasitics -global_routing
report_corner_slacks $reports/7_groute.rpt
report_clock_trees $reports/7_groute_clocks.rpt
report_checks -path_delay max -group_path_count $report_paths -format end > $reports/7_groute_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -format end > $reports/7_groute_hold.rpt

# detailed routing only from a global route without overflow and with setup nearly met
set overflow 0
if {[file exists $reports/7_groute_congestion.rpt]} {
  set congestion [open $reports/7_groute_congestion.rpt]
  set overflow [regexp -all {violation type} [read $congestion]]
  close $congestion
}
foreach line $congested {
  puts "global route: $line"
}
set setup [sta::worst_slack -max]
puts [format "global route: %d congested gcell edges, worst setup slack %.3f ns" $overflow $setup]
write_db $build_dir/7_groute.odb
if {[llength $congested] > 0 || $overflow > 0 || $setup < -$route_setup_limit} {
  error "detailed routing skipped: the global route is congested or misses setup"
}

# antennas on the global routes, then fill, which routes clean when it stands before the router
unset_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $reports/7_route_drc.rpt -droute_time_limit $route_time_limit
# the router cures the antenna violations that its wires leave, so this is the count after it
set antenna_violations [check_antennas -report_file $reports/7_route_antennas.rpt]
puts "antenna violations: $antenna_violations"
set violations [open $reports/7_route_drc.rpt]
puts "router violations: [regexp -all {violation type} [read $violations]]"
close $violations
check_placement

write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def
write_verilog -remove_cells $fill_cells $build_dir/7_route.v

# timing on extracted wires, after the database is written since extraction drops the router's patches
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/7_route.spef
read_spef $build_dir/7_route.spef
report_corner_slacks $reports/7_route.rpt
report_clock_trees $reports/7_route_clocks.rpt
report_worst_slack -max >> $reports/7_route.rpt
report_tns -max >> $reports/7_route.rpt
report_worst_slack -min >> $reports/7_route.rpt
report_tns -min >> $reports/7_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/7_route.rpt
report_checks -path_delay max -group_path_count $report_paths -format end > $reports/7_route_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -format end > $reports/7_route_hold.rpt
report_gate_enables $reports/7_route_gates.rpt slow
