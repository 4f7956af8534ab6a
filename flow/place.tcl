source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/3_pdn.odb
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}
set reports $build_dir/reports
file mkdir $reports

# memory capture flops
source flow/capture.tcl

# the north strip keeps room for its own units only: the engine would fill it, and every net from
# the lanes to the row engine would then cross the line-buffer row; the guide holds for the placer
# alone, since the legalizer counts such a blockage as full
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set north_y 0
foreach inst [$block getInsts] {
  if {[regexp [dict get $macro_roles LB] [$inst getName]] && [[$inst getMaster] isBlock]} {
    set north_y [expr {max($north_y, [[$inst getBBox] yMax] / double($dbu) + $halo_y)}]
  }
}
set core [$block getCoreArea]
set north_guide [create_blockage -region [list [expr {[$core xMin] / double($dbu)}] $north_y \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]] -max_density $north_strip_density]

# first placement by wire length on the functional nets, then the chains by location; it buffers
# nothing, so each chain still starts at its scan input port
global_placement -density $place_density
source flow/scan_stitch.tcl

# a buffer at each port that switches, so that a port's outside load and drive meet one cell; the
# scan controls, held constant in both modes, are left out
buffer_ports -inputs -outputs

# fsync_e straight from its register through its port buffer, both at the east pin
set port_buffer [net_driver [[$block findBTerm fsync_e] getNet]]
set buffer_input [[$port_buffer getInst] findITerm A]
$buffer_input disconnect
$buffer_input connect [[$fsync_register findITerm Q] getNet]

# the scan controls are constant in both modes, which buffer_ports leaves out, but scan_mode_w
# reaches every reset bypass and clock gate's test pin, 0.43 pF for the west neighbour to drive
foreach name {scan_en_w scan_mode_w} {
  insert_buffer -buffer_cell $scan_enable_buffer -net [get_full_name [get_nets -of_objects [get_ports $name]]]
}

# timing repair restructured the logic behind one port and took its buffer out, so the ports' nets
# are out of its reach; the route stage frees them again for the antenna repair
set port_nets [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]
set_dont_touch $port_nets

# second placement from the start, timing-driven, with the chains, the enable tree and the port buffers
global_placement -density $place_density -timing_driven
odb::dbBlockage_destroy $north_guide
estimate_parasitics -placement
report_worst_slack -max > $reports/4_place_global.rpt
report_wns >> $reports/4_place_global.rpt
report_tns >> $reports/4_place_global.rpt

# electrical repair and legal places
repair_design
detailed_placement
check_placement
estimate_parasitics -placement

report_design_area > $reports/4_place.rpt
report_worst_slack -max >> $reports/4_place.rpt
report_wns >> $reports/4_place.rpt
report_tns >> $reports/4_place.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_place.rpt
report_checks -path_delay max -group_path_count $report_paths -format summary > $reports/4_place_paths.rpt
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 3 > $reports/4_place_paths_full.rpt
report_checks -path_delay max -group_path_count 2000 -format end > $reports/4_place_endpoints.rpt

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
