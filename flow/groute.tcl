source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/4_place.odb
read_sdc $sdc_file
source $rc_script
set reports $build_dir/reports
file mkdir $reports

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the database carries an earlier route's congestion markers, which the router would write into this
# route's report
set old_markers [[ord::get_db_block] findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $old_markers
}
file delete -force $reports/5_groute_congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/5_groute_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_groute_unrepaired.rpt
report_tns >> $reports/5_groute_unrepaired.rpt

# electrical repair on the routed wires, then the routes of what it changed
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_groute.rpt
report_wns >> $reports/5_groute.rpt
report_tns >> $reports/5_groute.rpt
report_checks -path_delay max -group_path_count $report_paths -format end > $reports/5_groute_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 3 > $reports/5_groute_paths.rpt

# nets through each row of line-buffer memories: Metal2 and Metal4 pass only in the row's gaps, since
# the memories block Metal1 to Metal4, and Metal5 and TopMetal1 pass over them
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set rows {}
foreach inst [$block getInsts] {
  if {[regexp {u_lb([0-4])} [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] LB$index [$box yMax]]
  }
}

# a row of two or more memories has gaps from the core's west edge to its first memory, between
# its memories and on to the east edge; a memory alone in its row has no gap to count
set gaps {}
dict for {y members} $rows {
  if {[llength $members] < 2} {
    continue
  }
  set edge [$core xMin]
  set previous west
  foreach member [lsort -integer -index 0 $members] {
    lassign $member x0 x1 name top
    set middle [expr {($y + $top) / 2}]
    lappend gaps $previous/$name $edge $x0 $middle
    set edge $x1
    set previous $name
  }
  lappend gaps $previous/east $edge [$core xMax] $middle
}

set through {}
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set gaps_used {}
  set over_used 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    foreach {name x0 x1 middle} $gaps {
      if {[$box yMin] > $middle || [$box yMax] < $middle} {
        continue
      }
      if {$layer in {Metal2 Metal4} && [$box xMax] >= $x0 && [$box xMin] <= $x1} {
        dict set gaps_used $name 1
      } elseif {$layer eq "TopMetal1"} {
        set over_used 1
      }
    }
  }
  foreach name [dict keys $gaps_used] {
    dict incr through $name
  }
  if {$over_used && [dict size $gaps_used] == 0} {
    incr over
  }
}

set channel_report [open $reports/5_groute_channels.rpt w]
puts $channel_report [format "%-12s %10s %10s %10s %8s %14s" gap x_from x_to y_middle nets "Metal2+4 tracks"]
foreach {name x0 x1 middle} $gaps {
  set nets [expr {[dict exists $through $name] ? [dict get $through $name] : 0}]
  set tracks [expr {2 * int(($x1 - $x0) / ($track_x_pitch * $dbu))}]
  puts $channel_report [format "%-12s %10.2f %10.2f %10.2f %8d %14d" $name [expr {$x0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$middle / double($dbu)}] $nets $tracks]
}
puts $channel_report "nets over the memories on TopMetal1 only: $over"
close $channel_report
puts [exec cat $reports/5_groute_channels.rpt]

write_db $build_dir/5_groute.odb
write_guides $build_dir/5_groute.guide
