source flow/pair/settings.tcl

# one corner in each session, as the blocks' views are written
set corner [env_or PAIR_CORNER slow]
set mode_sdc [env_or PAIR_SDC $sdc_file]
set mode [file rootname [file tail $mode_sdc]]
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $build_dir/final.odb

# parasitics ahead of the constraints, whose virtual clocks take the arrival at the blocks' clock
# pins as they are read, and again after them for the ports' loads
read_spef $build_dir/final.spef
set ::clock_tree_built 1
set pair_corner $corner
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
set reports $build_dir/reports
file mkdir $reports

set out $reports/7_timing_${mode}_$corner.rpt
report_worst_slack -max > $out
report_tns -max >> $out
report_worst_slack -min >> $out
report_tns -min >> $out
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out
report_checks -path_delay max -group_path_count $report_paths -format end >> $out
report_checks -path_delay min -group_path_count $report_paths -format end >> $out
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} -digits 3 >> $out

# clock arrival at the blocks' clock pins, and the latency of the port budgets' virtual clocks
foreach pin [get_pins {u_f0/pix_clk u_f1/pix_clk u_f0/apb_clk u_f1/apb_clk}] {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  puts "clock at [get_full_name $pin]: [string trim [lindex [regexp -inline -line {^.*\^.*$} $text] 0]]"
}
write_sdc $reports/7_timing_${mode}_$corner.sdc
set in [open $reports/7_timing_${mode}_$corner.sdc]
foreach line [split [read $in] \n] {
  if {[regexp {^set_clock_latency -source -(early|late) (\S+) \[get_clocks \{(\S+)\}\]} $line -> side latency clock]} {
    puts [format "latency of %s, %s: %.4f" $clock $side $latency]
  }
}
close $in
puts [format "timing %s %s: setup %.3f ns, hold %.3f ns" $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]
