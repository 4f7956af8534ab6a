set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site [[lindex [$block getRows] 0] getSite]
set site_height_dbu [$site getHeight]
set site_width [$site getWidth]
set halo_y_dbu [expr {round($halo_y * $dbu)}]

# rows by height, to take each row's orientation
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# the flops that capture each memory's read data stand in rows right at its pins, fixed, since the
# read data leaves no time for wire (6.7 ns of the 8.0 ns period on the line buffer)
set captured 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_up [expr {[$inst getOrient] eq "MX"}]
  set flops {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [$flop findITerm SCD] ne "NULL"} {
        lappend flops [list $flop [lindex [$iterm getAvgXY] 1]]
      }
    }
  }

  # first row outside the halo on the pin side, then further rows away from the memory
  if {$pins_up} {
    set first_row [expr {(([$box yMax] + $halo_y_dbu - 1) / $site_height_dbu + 1) * $site_height_dbu}]
    set step $site_height_dbu
  } else {
    set first_row [expr {(([$box yMin] - $halo_y_dbu) / $site_height_dbu - 1) * $site_height_dbu}]
    set step [expr {-$site_height_dbu}]
  }
  set limit [expr {min([[$block getCoreArea] xMax], [$box xMax])}]
  set row_end {}
  foreach entry [lsort -integer -index 1 $flops] {
    lassign $entry flop pin_x
    set width [[$flop getMaster] getWidth]
    set want [expr {max(min($pin_x - $width / 2, $limit - $width), [$box xMin]) / $site_width * $site_width}]
    for {set row 0} {1} {incr row} {
      set x [expr {max($want, [dict exists $row_end $row] ? [dict get $row_end $row] : 0)}]
      if {$x <= $want + $width && $x + $width <= $limit} {
        break
      }
    }
    set y [expr {$first_row + $row * $step}]
    $flop setOrient [dict get $row_orient $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    dict set row_end $row [expr {$x + $width}]
    incr captured
  }
}
puts "capture: $captured flops fixed at the memory pins"

# the frame-sync register drives fsync_e into the east neighbour on a 4.0 ns budget, so it stands at
# the east pin, fixed, and the long wire from fsync_w is on the input side; synthesis put the port
# behind the buffers, or the pair of inverters, that also carry the pulse to the readback snapshot,
# which the place stage takes out of the port's path
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

set fsync_port [$block findBTerm fsync_e]
set driver [net_driver [$fsync_port getNet]]
set inverted 0
while {$driver ne "" && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName] -> kind]} {
  set inverted [expr {$inverted ^ ($kind eq "inv")}]
  set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
}
if {$driver eq "" || $inverted || [[[$driver getInst] getMaster] findMTerm CLK] eq "NULL"} {
  error "fsync_e is not driven by a register through buffers or pairs of inverters"
}
set fsync_register [$driver getInst]
set pin_box [[lindex [$fsync_port getBPins] 0] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set core [$block getCoreArea]
set width [[$fsync_register getMaster] getWidth]
set x [expr {([$core xMax] - $width) / $site_width * $site_width}]
set y [expr {($pin_y - [$core yMin]) / $site_height_dbu * $site_height_dbu + [$core yMin]}]
$fsync_register setOrient [dict get $row_orient $y]
$fsync_register setLocation $x $y
$fsync_register setPlacementStatus FIRM
puts "capture: [$fsync_register getName] fixed at the fsync_e pin"
