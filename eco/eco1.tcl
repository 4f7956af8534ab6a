source flow/settings.tcl
source flow/clocks.tcl

set start_db [env_or ECO_START $build_dir/final.odb]
set eco eco1
set reports $build_dir/reports
file mkdir $reports

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# notch corner: the one point of the die polygon inside the bounding box
set die [$block getDieArea]
set notch_x ""
set notch_y ""
foreach point [[$block getDieAreaPolygon] getPoints] {
  lassign $point px py
  if {$px > [$die xMin] && $px < [$die xMax] && $py > [$die yMin] && $py < [$die yMax]} {
    set notch_x $px
    set notch_y $py
  }
}
if {$notch_x eq ""} {
  error "eco: no notch corner in the die polygon"
}
puts [format "eco: notch corner at (%.2f, %.2f) um" [expr {$notch_x / double($dbu)}] [expr {$notch_y / double($dbu)}]]

# each output pin extended to the notch edge that it faces, on its own layer and at its own place
# along the edge. The pins stood back from the edge during routing because the router counts a pin
# that touches the outline as a short against the outside of the L, so the extension is drawn now,
# on the routed database, and no wire is routed again
set extended {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match out_* $name]} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "eco: $name has not exactly one pin shape"
  }
  set bpin [lindex $bpins 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$y1 - $y0 > $x1 - $x0 && $x1 <= $notch_x && $y0 >= $notch_y} {
    set edge upper
    set gap [expr {$y0 - $notch_y}]
    set y0 $notch_y
  } elseif {$x1 - $x0 > $y1 - $y0 && $y1 <= $notch_y && $x0 >= $notch_x} {
    set edge side
    set gap [expr {$x0 - $notch_x}]
    set x0 $notch_x
  } else {
    error "eco: $name does not face a notch edge"
  }
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  lappend extended [list $name $edge [$layer getName] [expr {$gap / double($dbu)}]]
}
if {[llength $extended] == 0} {
  error "eco: no output pin found"
}
set table [open $reports/9_${eco}_pins.rpt w]
puts $table [format "%-16s %-6s %-8s %s" pin edge layer "extended by (um)"]
foreach row $extended {
  puts $table [format "%-16s %-6s %-8s %.3f" {*}$row]
}
close $table
puts "eco: [llength $extended] output pins extended to the notch edges"

# nothing else may differ: every pin on a notch edge now ends on it
foreach row $extended {
  set box [lindex [[lindex [[$block findBTerm [lindex $row 0]] getBPins] 0] getBoxes] 0]
  if {[$box yMin] != $notch_y && [$box xMin] != $notch_x} {
    error "eco: [lindex $row 0] does not reach the notch edge"
  }
}

write_db $build_dir/$eco.odb
write_def $build_dir/$eco.def
write_verilog -remove_cells $fill_cells $build_dir/$eco.v

# parasitics and slack of the changed layout
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$eco.spef
read_spef $build_dir/$eco.spef
report_corner_slacks $reports/9_$eco.rpt
report_worst_slack -max >> $reports/9_$eco.rpt
report_tns -max >> $reports/9_$eco.rpt
report_worst_slack -min >> $reports/9_$eco.rpt
report_tns -min >> $reports/9_$eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/9_$eco.rpt
puts [format "eco: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
