source flow/settings.tcl
source flow/clocks.tcl

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/5_groute.odb
read_sdc $sdc_file
source $rc_script
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}
set reports $build_dir/reports
file mkdir $reports

# the lane clock gate moves to the middle of the registers it drives, since the tree is balanced to
# its longest branch and the placer puts the gate beside its enable logic
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_masters} {
    continue
  }
  set xs {}
  set ys {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lassign [$load getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "clock gate [$inst getName] moved to [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}] um"
}
detailed_placement

# trees of both clocks, pix_clk through the lane clock gate
# the kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 and long wires
# from the north pin get buffers; the skew bound keeps the builder from spending skew on timing
# beyond what the budget leaves for routing
estimate_parasitics -placement
clock_tree_synthesis \
  -sink_clustering_size $cts_cluster_size \
  -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew
report_cts -out_file $reports/6_cts_tree.rpt

# memory clocks tapped early: each memory's clock pin moves up the tree onto a net of the same
# polarity that arrives at most the lead earlier, is driven from within reach and has room under the
# fanout limit, since read data takes 5.1 to 6.7 ns of the period; a tree cell left without loads goes
estimate_parasitics -placement
set memory_arrivals {}
foreach memory [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  dict set memory_arrivals [get_full_name $memory] \
    [pin_clock_arrival [get_pins -of_objects $memory -filter "lib_pin_name == A_CLK"] pix_clk slow]
}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
foreach inst $memories {
  set pin [$inst findITerm A_CLK]
  lassign [$pin getAvgXY] found pin_x pin_y
  set memory_arrival [dict get $memory_arrivals [string map {\\ {}} [$inst getName]]]
  set net [$pin getNet]
  set tap $net
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
      break
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [[[$driver getInst] findITerm A] getNet]
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      break
    }
    if {$inverted} {
      continue
    }
    set arrival [pin_clock_arrival [get_pins [[$source getInst] getName]/[[$source getMTerm] getName]] pix_clk slow]
    if {$arrival eq "" || $memory_arrival - $arrival > $memory_clock_lead} {
      break
    }
    lassign [$source getAvgXY] found x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDefUnits])}]
    if {$distance <= $memory_tap_reach && [llength [$net getITerms]] <= $cts_cluster_size} {
      set tap $net
    }
  }
  set old [$pin getNet]
  if {$tap eq $old} {
    continue
  }
  $pin disconnect
  $pin connect $tap
  puts "memory clock [$inst getName] tapped on [$tap getName]"
  while {[llength [$old getITerms]] == 1 && [$old getFirstOutput] ne "NULL"} {
    set cell [[$old getFirstOutput] getInst]
    set input [[$cell findITerm A] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $old
    set old $input
  }
}

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_trees $reports/6_cts_clocks_unrepaired.rpt
report_corner_slacks $reports/6_cts_unrepaired.rpt

# setup first, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_design_area > $reports/6_cts.rpt
report_worst_slack -max >> $reports/6_cts.rpt
report_wns -max >> $reports/6_cts.rpt
report_tns -max >> $reports/6_cts.rpt
report_worst_slack -min >> $reports/6_cts.rpt
report_wns -min >> $reports/6_cts.rpt
report_tns -min >> $reports/6_cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_cts.rpt
report_clock_trees $reports/6_cts_clocks.rpt
report_corner_slacks $reports/6_cts_corners.rpt
report_clock_latency > $reports/6_cts_latency.rpt
report_clock_skew >> $reports/6_cts_latency.rpt
report_checks -path_delay max -group_path_count $report_paths -format end > $reports/6_cts_setup.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 >> $reports/6_cts_setup.rpt
report_checks -path_delay min -group_path_count $report_paths -format end > $reports/6_cts_hold.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 >> $reports/6_cts_hold.rpt

write_db $build_dir/6_cts.odb
