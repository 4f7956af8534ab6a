source flow/pair/settings.tcl
source flow/pair/notch.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the core grid draws no rail on a row that lies wholly inside a block's bounding box, so a notch
# whose rows end inside it (that of u_f1, closed by u_f0 on the west) gets a domain of its own, whose
# grid carries TopMetal1 straps joined to the chip's TopMetal2; its rails are drawn after pdngen
set block [ord::get_db_block]
set closed_notches {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set notch [block_notch $inst]
  if {![llength $notch]} {
    continue
  }
  set bbox [$inst getBBox]
  set dbu [$block getDefUnits]
  lassign $notch nx0 ny0 nx1 ny1
  set reach [list [expr {$nx0 - round($halo_x * $dbu)}] [expr {$ny0 - round($halo_y * $dbu)}] \
    [expr {$nx1 + round($halo_x * $dbu)}] [expr {$ny1 + round($halo_y * $dbu)}]]
  set rows {}
  set open 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[overlapping [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $reach]} {
      lappend rows $row
      if {[$box xMin] < [$bbox xMin] || [$box xMax] > [$bbox xMax]} {
        set open 1
      }
    }
  }
  if {$open || ![llength $rows]} {
    continue
  }
  set x0 [lindex [lsort -integer [lmap row $rows {[$row getBBox] xMin}]] 0]
  set y0 [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMin}]] 0]
  set x1 [lindex [lsort -integer [lmap row $rows {[$row getBBox] xMax}]] end]
  set y1 [lindex [lsort -integer [lmap row $rows {[$row getBBox] yMax}]] end]
  set name notch_[$inst getName]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set_voltage_domain -name $name -region $name -power VDD -ground VSS
  dict set closed_notches $name $rows
  puts "pdn: [llength $rows] rows in the notch of [$inst getName] get a grid of their own"
}

# the top's grid: rails and TopMetal1 straps in the bands, and the chip's TopMetal2 straps over
# everything, which are the supply pins; the grid leaves the blocks' area to their own TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $band_strap_width -pitch $band_strap_pitch -offset $band_strap_offset
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers [list TopMetal1 $top_strap_layer]

foreach name [dict keys $closed_notches] {
  define_pdn_grid -name $name -voltage_domains $name
  add_pdn_stripe -grid $name -layer TopMetal1 -width $band_strap_width -pitch $band_strap_pitch -offset $band_strap_offset
  add_pdn_connect -grid $name -layers [list TopMetal1 $top_strap_layer]
}

# blocks: their TopMetal1 supply straps joined to the TopMetal2 straps where they cross
define_pdn_grid -name blocks -macro -cells [list $block_master] -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid blocks -layers [list TopMetal1 $top_strap_layer]

pdngen

# rails of the closed notches' rows on Metal1, ground at the foot of an unflipped row, each joined to
# every strap of its net that crosses it by the stack that the core grid uses from Metal1 to TopMetal1
set stack [lmap via $rail_stack {$block findVia $via}]
if {"NULL" in $stack} {
  error "pdn: the core grid made none of the vias $rail_stack"
}
dict for {name rows} $closed_notches {
  set rails {}
  foreach row $rows {
    set box [$row getBBox]
    set low [expr {[$row getOrient] eq "R0" ? "VSS" : "VDD"}]
    set high [expr {$low eq "VSS" ? "VDD" : "VSS"}]
    dict set rails [$box yMin] [list $low [$box xMin] [$box xMax]]
    dict set rails [$box yMax] [list $high [$box xMin] [$box xMax]]
  }
  set half [expr {round($rail_width * [$block getDefUnits] / 2.0)}]

  # pdngen trims each strap to its last joint with the TopMetal2 straps, which leaves the rails at the
  # notch's foot and head unjoined, so the notch's straps are drawn out over every rail again
  set ys [lsort -integer [dict keys $rails]]
  set reach_low [expr {[lindex $ys 0] - $half - round($strap_overhang * [$block getDefUnits])}]
  set reach_high [expr {[lindex $ys end] + $half + round($strap_overhang * [$block getDefUnits])}]
  set region_box [lindex [[$block findRegion $name] getBoundaries] 0]
  set straps [dict create VDD {} VSS {}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1" && [$sbox getDY] > [$sbox getDX] &&
            [$sbox xMin] >= [$region_box xMin] && [$sbox xMax] <= [$region_box xMax] &&
            [$sbox yMin] < [$region_box yMax] && [$sbox yMax] > [$region_box yMin]} {
          odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] $reach_low [$sbox xMax] $reach_high STRIPE
          set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
          if {$x ni [dict get $straps $net_name]} {
            dict lappend straps $net_name $x
          }
        }
      }
    }
  }
  set joined 0
  dict for {y rail} $rails {
    lassign $rail net_name x0 x1
    set wire [lindex [[$block findNet $net_name] getSWires] 0]
    odb::dbSBox_create $wire [[ord::get_db_tech] findLayer Metal1] $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] FOLLOWPIN
    foreach x [dict get $straps $net_name] {
      if {$x > $x0 && $x < $x1} {
        foreach via $stack {
          odb::dbSBox_create $wire $via $x $y STRIPE
        }
        incr joined
      }
    }
  }
  puts "pdn: $name: [dict size $rails] rails, $joined joined to a strap"
}

# every supply pin on its net
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open] > 0} {
  error "supply pins left open: [lrange $open 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
