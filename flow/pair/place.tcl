source flow/pair/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/2_pdn.odb
set pair_corner slow
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set reports $build_dir/reports
file mkdir $reports

# a buffer on each port that switches, clocks aside, which get their own buffers with the tree; the
# output buffers, which the notch pins drive, stand in the notches
buffer_ports -inputs -buffer_cell $input_buffer_cell
buffer_ports -outputs
source flow/pair/notch.tcl
place_notch_cells [ord::get_db_block]

# placement by wire length: each port buffer lands between its port and its block pin
global_placement -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_pair_placement $reports/3_place_check.json

report_design_area > $reports/3_place.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_place.rpt
report_checks -path_delay max -group_path_count $report_paths -format end > $reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -format end > $reports/3_place_hold.rpt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
