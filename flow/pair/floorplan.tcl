source flow/pair/settings.tcl
source flow/pair/notch.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_height [expr {[$site_master getHeight] / double($dbu)}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# die: the two blocks side by side, with bands for the top's cells on the west, north, east and south
set master [[$block findInst $west_instance] getMaster]
set block_w [expr {[$master getWidth] / double($dbu)}]
set block_h [expr {[$master getHeight] / double($dbu)}]
set die_w [expr {2 * $side_band + 2 * $block_w}]
set die_h [expr {$south_band + $block_h + $north_band}]
initialize_floorplan -site $site -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h]
puts [format "floorplan: die %.2f x %.2f um, blocks of %.2f x %.2f um" $die_w $die_h $block_w $block_h]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset $top_track_offset -x_pitch $top_track_pitch -y_offset $top_track_offset -y_pitch $top_track_pitch
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# the blocks abut: the west block's east edge is the east block's west edge, so each east pin of
# u_f0 touches the west pin of u_f1 that carries the same signal
place_inst -name $west_instance -location [list $side_band $south_band] -orientation R0 -status FIRM
place_inst -name $east_instance -location [list [expr {$side_band + $block_w}] $south_band] -orientation R0 -status FIRM

# rows in the bands and in each notch, clear of the blocks by a halo; the keep-outs follow the
# footprint that the abstract gives on the overlap layer, or the bounding box where it gives none
set keepouts {}
foreach name [list $west_instance $east_instance] {
  set inst [$block findInst $name]
  if {[$inst getOrient] ne "R0"} {
    error "$name: keep-outs are taken from the footprint in R0 only"
  }
  set footprint [block_footprint $inst]
  if {![llength $footprint]} {
    set box [$inst getBBox]
    set footprint [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  foreach box $footprint {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 / double($dbu) - $halo_x}] [expr {$y0 / double($dbu) - $halo_y}] \
      [expr {$x1 / double($dbu) + $halo_x}] [expr {$y1 / double($dbu) + $halo_y}]]
  }
  puts "floorplan: $name keeps out [llength $footprint] boxes of its footprint"
}
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set row_index 0
for {set y 0.0} {$y + $site_height <= $die_h + 1e-6} {set y [expr {$y + $site_height}]} {
  set pieces [list [list 0.0 $die_w]]
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$by1 <= $y + 1e-6 || $by0 >= $y + $site_height - 1e-6} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece px0 px1
      if {$bx1 <= $px0 || $bx0 >= $px1} {
        lappend cut $piece
        continue
      }
      if {$bx0 > $px0} {
        lappend cut [list $px0 [expr {floor($bx0 / $track_x_pitch) * $track_x_pitch}]]
      }
      if {$bx1 < $px1} {
        lappend cut [list [expr {ceil($bx1 / $track_x_pitch) * $track_x_pitch}] $px1]
      }
    }
    set pieces $cut
  }
  set orient [expr {$row_index % 2 ? "MX" : "R0"}]
  foreach piece $pieces {
    lassign $piece x0 x1
    set sites [expr {int(round(($x1 - $x0) / $track_x_pitch))}]
    if {$sites > 0} {
      odb::dbRow_create $block ROW_${row_index}_[expr {round($x0)}] $site_master \
        [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] $orient HORIZONTAL $sites [$site_master getWidth]
    }
  }
  incr row_index
}
foreach box $keepouts {
  create_blockage -region $box
}

# ports beside the block pins that they serve: north pins straight above, west and east pins at the
# same height and on the same layer, and the output streams, whose pins face into the notches,
# on the south edge below the notch
set north {}
set west {}
set east {}
set notch_top {}
set notch_side {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  set layer ""
  set kind ""
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$iterm getBBox]
    set edge [$inst getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
    if {[$pin yMax] == [$edge yMax]} {
      set kind north
    } elseif {[$pin xMin] == [$edge xMin]} {
      set kind west
    } elseif {[$pin xMax] == [$edge xMax]} {
      set kind east
    } elseif {[$pin dy] > [$pin dx]} {
      set kind notch_top
    } else {
      set kind notch_side
    }
  }
  if {$kind eq ""} {
    error "port [$bterm getName] meets no block pin"
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lappend $kind [list [$bterm getName] $x $y $layer]
}

foreach port $north {
  lassign $port name x
  place_pin -pin_name $name -layer $port_pin_layer_vertical -location [list [snap $x $track_x_pitch] [expr {$die_h - $pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth]
}
foreach port $west {
  lassign $port name x y layer
  place_pin -pin_name $name -layer $layer -location [list [expr {$pin_depth / 2}] $y] -pin_size [list $pin_depth $pin_width]
}
foreach port $east {
  lassign $port name x y layer
  place_pin -pin_name $name -layer $layer -location [list [expr {$die_w - $pin_depth / 2}] $y] -pin_size [list $pin_depth $pin_width]
}

# notch pins of each block: those on the notch's upper edge go straight down, those on its inner side
# edge continue west of them, highest first
foreach name [list $west_instance $east_instance] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set mine {}
  foreach port $notch_top {
    if {[lindex $port 1] > $x0 && [lindex $port 1] < $x1} {
      lappend mine $port
    }
  }
  set x_next 1e9
  foreach port $mine {
    lassign $port pin x
    set x [snap $x $track_x_pitch]
    place_pin -pin_name $pin -layer $port_pin_layer_vertical -location [list $x [expr {$pin_depth / 2}]] -pin_size [list $pin_width $pin_depth]
    set x_next [expr {min($x_next, $x)}]
  }
  set pitch [expr {$out_pin_pitch_tracks * $track_x_pitch}]
  foreach port [lsort -real -decreasing -index 2 $notch_side] {
    lassign $port pin x
    if {$x <= $x0 || $x >= $x1} {
      continue
    }
    set x_next [expr {$x_next - $pitch}]
    place_pin -pin_name $pin -layer $port_pin_layer_vertical -location [list $x_next [expr {$pin_depth / 2}]] -pin_size [list $pin_width $pin_depth]
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}
puts "ports: [llength $north] north, [llength $west] west, [llength $east] east, [expr {[llength $notch_top] + [llength $notch_side]}] south"

report_design_area
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
