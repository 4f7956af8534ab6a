source flow/pair/settings.tcl
source flow/pair/corners.tcl
source flow/pair/notch.tcl

foreach lib [concat $slow_libs $fast_libs] {
  read_liberty $lib
}
read_db $build_dir/4_cts.odb
define_corner_scenes
source $rc_script
set_routing_layers -signal $signal_layers

# the port budgets' virtual clocks take the arrival at the blocks' clock pins as the constraints are
# read, so the wires are estimated first, and the constraints are read again on the global route
estimate_parasitics -placement
set ::clock_tree_built 1
read_corner_constraints $sdc_file
set_dont_use $dont_use_cells
set reports $build_dir/reports
file mkdir $reports

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diode_width [expr {[$diode_master getWidth] / double($dbu)}]

# antenna diodes: the blocks' abstract hides the gates and drivers behind their pins, so each block
# input that a top wire reaches gets a diode just outside the block's edge, and each gate that a
# block output drives gets one beside it; the links between the abutted blocks get no more top wire
# than a short piece over their pins
proc add_diode {net x y} {
  global block antenna_cell dbu
  set name antenna_[llength [$block getInsts]]
  place_inst -name $name -cell $antenna_cell -location [list $x $y]
  set inst [$block findInst $name]
  set owner [notch_at $block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  if {$owner ne ""} {
    fix_in_notch $block $owner $inst [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  }
  # the clock nets are kept from repair, which also refuses a new pin on them
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
}

set diodes 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set edge [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        lappend others $other
      }
    }
    if {[llength $others] == 0 && [llength [$net getBTerms]] == 0} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
      if {[$pin yMax] == [$edge yMax]} {
        set y [expr {[$edge yMax] / double($dbu) + $halo_y}]
      } elseif {[$pin xMin] == [$edge xMin]} {
        set x [expr {[$edge xMin] / double($dbu) - $halo_x - $diode_width}]
      } else {
        set x [expr {[$edge xMax] / double($dbu) + $halo_x}]
      }
      add_diode $net $x $y
      incr diodes
    } else {
      foreach other $others {
        if {[$other isInputSignal]} {
          lassign [[$other getInst] getLocation] x y
          add_diode $net [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
          incr diodes
        }
      }
    }
  }
}
puts "antenna diodes at the blocks' pins: $diodes"
global_connect
detailed_placement
check_pair_placement $reports/5_route_check.json

# the router lists each gcell edge over its adjusted capacity in the congestion report, which it
# writes only where there is one, and it goes on over edges that still have free tracks; it also
# writes the database's markers of an earlier route into the report, so both go before each route,
# and the first route's report is kept apart
proc clear_congestion {file} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
  file delete -force $file
}

proc congested_edges {file} {
  if {![file exists $file]} {
    return 0
  }
  set in [open $file]
  set count [regexp -all {violation type} [read $in]]
  close $in
  return $count
}

# global route with repair on the routed wires
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $reports/5_groute_congestion.rpt
clear_congestion $congestion
file delete -force $reports/5_groute_congestion_first.rpt
global_route -congestion_report_file $congestion
set first_overflow [congested_edges $congestion]
if {$first_overflow > 0} {
  file rename -force $congestion $reports/5_groute_congestion_first.rpt
}
estimate_parasitics -global_routing
read_corner_constraints $sdc_file
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
clear_congestion $congestion
global_route -end_incremental
set overflow [congested_edges $congestion]
estimate_parasitics -global_routing
report_worst_slack -max > $reports/5_groute.rpt
report_worst_slack -min >> $reports/5_groute.rpt

# detailed routing only from a global route without overflow
puts "global route: $first_overflow congested gcell edges, $overflow after repair"
write_db $build_dir/5_groute.odb
if {$first_overflow > 0 || $overflow > 0} {
  error "detailed routing skipped: the global route overflows, see $reports/5_groute_congestion*.rpt"
}

# antennas on the global routes, fill, then the router
repair_antennas $antenna_cell -ratio_margin $antenna_margin

detailed_placement
filler_placement $fill_cells
global_connect
check_pair_placement $reports/5_route_check.json
detailed_route -output_drc $reports/6_route_drc.rpt -droute_time_limit $route_time_limit
# the router pads its own antenna repairs with decap cells, which break the kit's Metal1 spacing
# rule, so they give way to fill cells
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
filler_placement $fill_cells
global_connect
set antenna_violations [check_antennas -report_file $reports/6_route_antennas.rpt]
puts "antenna violations: $antenna_violations"
set violations [open $reports/6_route_drc.rpt]
puts "router violations: [regexp -all {violation type} [read $violations]]"
close $violations
check_pair_placement $reports/5_route_check.json

# links between the abutted blocks: their pins meet at the shared edge, and the router leaves them
# without wire, so each gets a short straight wire across the edge on the pins' layer, which gives the
# net its extracted parasitics
set links 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net getWire] ne "NULL"} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] != 2 || ![[[[lindex $pins 0] getInst] getMaster] isBlock] || ![[[[lindex $pins 1] getInst] getMaster] isBlock]} {
    continue
  }
  lassign [lmap pin $pins {$pin getBBox}] first second
  if {[$first xMax] != [$second xMin] && [$second xMax] != [$first xMin]} {
    error "link [$net getName] has pins that do not meet"
  }
  set edge [expr {[$first xMax] == [$second xMin] ? [$first xMax] : [$first xMin]}]
  set y [expr {([$first yMin] + [$first yMax]) / 2}]
  set mpin [lindex [[[lindex $pins 0] getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [expr {$edge - round($link_length * $dbu / 2)}] $y
  $encoder addPoint [expr {$edge + round($link_length * $dbu / 2)}] $y
  $encoder end
  incr links
}
puts "links across the shared edge: $links"

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# extracted parasitics for the timing sessions of each corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
