source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_master [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_height [expr {[$site_master getHeight] / double($dbu)}]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# macros by role
set lb_size {}
set cb_size {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
  set role {}
  dict for {prefix pattern} $macro_roles {
    set match [regexp -inline $pattern $name]
    if {[llength $match] > 0} {
      set role $prefix[string toupper [lindex [lsearch -all -inline -not [lrange $match 1 end] {}] 0]]
    }
  }
  set expected [expr {[string match LB* $role] ? $lb_master : $cb_master}]
  if {$role eq "" || [dict exists $macros $role] || [$master getName] ne $expected} {
    error "macro $name ([$master getName]) has no place in the floorplan"
  }
  dict set macros $role $inst
  if {[string match LB* $role]} {
    set lb_size $size
  } else {
    set cb_size $size
  }
}
if {[dict size $macros] != 11} {
  error "expected 11 macros, found [dict keys $macros]"
}
lassign $lb_size lb_w lb_h
lassign $cb_size cb_w cb_h

# standard-cell area of the synthesized netlist
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}

# margins on the site and row grid
set margin_x [snap_up $edge_margin $track_x_pitch]
set margin_y [snap_up $edge_margin $site_height]
set width_min [expr {2 * $margin_x + 3 * $lb_w + 4 * $channel_min}]

# macro places and keep-outs for a die of width W and height H with the notch's corner at (WN, HN)
proc macro_layout {W H WN HN} {
  global correction_channel_width margin_x margin_y lb_w lb_h cb_w cb_h halo_x halo_y track_x_pitch site_height
  global north_logic_height corner_band_height correction_band_height

  # line-buffer row under the north strip, pins down to lanes 0..2
  set gap [expr {($W - 2 * $margin_x - 3 * $lb_w) / 4.0}]
  set bin_y [snap_down [expr {$H - $margin_y - $north_logic_height - $cb_h}] $site_height]
  set lb_y [snap_down [expr {$bin_y - $halo_y - $lb_h}] $site_height]
  for {set i 0} {$i < 3} {incr i} {
    set x [snap_down [expr {$margin_x + $gap + $i * ($lb_w + $gap)}] $track_x_pitch]
    dict set places LB$i [list $x $lb_y R0]
  }

  # bin memories on the line-buffer row, pins up to binning and the input registers
  dict set places BIN_I [list [snap_down [expr {$W / 2.0 - $cb_w - $halo_x}] $track_x_pitch] $bin_y MX]
  dict set places BIN_Q [list [snap_up [expr {$W / 2.0 + $halo_x}] $track_x_pitch] $bin_y MX]

  # south row flush with the east and south core edges, pins up to lanes 3 and 4
  set lb4_x [snap_down [expr {$W - $margin_x - $lb_w}] $track_x_pitch]
  set lb3_x [snap_down [expr {$lb4_x - 2 * $halo_x - $lb_w}] $track_x_pitch]
  dict set places LB3 [list $lb3_x $margin_y MX]
  dict set places LB4 [list $lb4_x $margin_y MX]

  # west column: two facing pairs above the notch, the output registers below them at the corner
  set low_y [snap_up [expr {$HN + $margin_y + $corner_band_height}] $site_height]
  set high_y [snap_up [expr {$low_y + $cb_h + $correction_band_height}] $site_height]
  # the channel between the columns carries the output data and the correction logic's wiring
  # past the memories; with only their halos between them it was a track short, and with cells in
  # it the pins of those cells overflowed its mouths
  set east_x [snap_up [expr {$margin_x + $cb_w + $correction_channel_width}] $track_x_pitch]
  dict set places CB0 [list $margin_x $low_y MX]
  dict set places CB1 [list $margin_x $high_y R0]
  dict set places CB2 [list $east_x $low_y MX]
  dict set places CB3 [list $east_x $high_y R0]

  # keep-outs: halos, and the four routing gaps of the line-buffer row
  set keepouts {}
  dict for {name place} $places {
    lassign $place x y
    if {[string match LB* $name]} {
      set w $lb_w
      set h $lb_h
    } else {
      set w $cb_w
      set h $cb_h
    }
    lappend keepouts [list [expr {$x - $halo_x}] [expr {$y - $halo_y}] [expr {$x + $w + $halo_x}] [expr {$y + $h + $halo_y}]]
  }
  lappend keepouts [list [expr {$margin_x + $cb_w}] [expr {$low_y - $halo_y}] $east_x [expr {$high_y + $cb_h + $halo_y}]]
  set gap_edges [list $margin_x]
  for {set i 0} {$i < 3} {incr i} {
    set x [lindex [dict get $places LB$i] 0]
    lappend gap_edges $x [expr {$x + $lb_w}]
  }
  lappend gap_edges [expr {$W - $margin_x}]
  set channels {}
  foreach {x0 x1} $gap_edges {
    lappend channels [list $x0 [expr {$lb_y - $halo_y}] $x1 [expr {$lb_y + $lb_h + $halo_y}]]
  }

  # the flanks of the bin memories stay empty: whatever logic sat there would talk across the
  # line-buffer row, while the north units fit in the band above the memories
  set flank_y0 [expr {$lb_y + $lb_h}]
  set flank_y1 [expr {$bin_y + $cb_h + $halo_y}]
  set bin_i_x [lindex [dict get $places BIN_I] 0]
  set bin_q_x [lindex [dict get $places BIN_Q] 0]
  lappend keepouts [list $margin_x $flank_y0 $bin_i_x $flank_y1]
  lappend keepouts [list [expr {$bin_q_x + $cb_w}] $flank_y0 [expr {$W - $margin_x}] $flank_y1]
  return [list $places [concat $keepouts $channels] $channels]
}

# row pieces of the core at height y, less the keep-outs
proc row_pieces {W WN HN y keepouts} {
  global margin_x margin_y site_height track_x_pitch row_min_width
  set x0 [expr {$y < $HN + $margin_y - 1e-6 ? $WN + $margin_x : $margin_x}]
  set pieces [list [list $x0 [expr {$W - $margin_x}]]]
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
        lappend cut [list $px0 [snap_down $bx0 $track_x_pitch]]
      }
      if {$bx1 < $px1} {
        lappend cut [list [snap_up $bx1 $track_x_pitch] $px1]
      }
    }
    set pieces $cut
  }
  set kept {}
  foreach piece $pieces {
    if {[lindex $piece 1] - [lindex $piece 0] >= $row_min_width} {
      lappend kept $piece
    }
  }
  return $kept
}

proc free_area {W H WN HN keepouts} {
  global margin_y site_height
  set area 0.0
  for {set y $margin_y} {$y + $site_height <= $H - $margin_y + 1e-6} {set y [expr {$y + $site_height}]} {
    foreach piece [row_pieces $W $WN $HN $y $keepouts] {
      lassign $piece x0 x1
      set area [expr {$area + ($x1 - $x0) * $site_height}]
    }
  }
  return $area
}

# die size for the target utilization over the core less macros and halos, by bisection on the height
proc die_for_height {H} {
  global aspect_ratio width_min notch_width_share notch_height_share track_x_pitch site_height
  set H [snap_up $H $site_height]
  set W [snap_up [expr {max($aspect_ratio * $H, $width_min)}] $track_x_pitch]
  set WN [snap_down [expr {$notch_width_share * $W}] $track_x_pitch]
  set HN [snap_down [expr {$notch_height_share * $H}] $site_height]
  lassign [macro_layout $W $H $WN $HN] places keepouts channels
  return [list $W $H $WN $HN $places $keepouts $channels [free_area $W $H $WN $HN $keepouts]]
}

set target_area [expr {$cell_area / $utilization}]
set low 500.0
set high 6000.0
for {set round 0} {$round < 40} {incr round} {
  set middle [expr {($low + $high) / 2.0}]
  if {[lindex [die_for_height $middle] end] < $target_area} {
    set low $middle
  } else {
    set high $middle
  }
}
lassign [die_for_height $high] die_w die_h notch_w notch_h places keepouts channels free
puts [format "floorplan: cells %.0f um2, die %.2f x %.2f um (%.2f:1), notch %.2f x %.2f um, free %.0f um2, utilization %.3f" \
  $cell_area $die_w $die_h [expr {$die_w / $die_h}] $notch_w $notch_h $free [expr {$cell_area / $free}]]

# the west column and the lane bands must keep room between the macros
set top_of_west [expr {[lindex [dict get $places CB1] 1] + $cb_h + $halo_y}]
set lb_y [lindex [dict get $places LB0] 1]
if {$top_of_west > $lb_y - $halo_y - 4 * $site_height} {
  error "the west column reaches the line-buffer row"
}
if {[lindex [dict get $places LB3] 0] - $halo_x < $notch_w + $margin_x} {
  error "the south row reaches the notch"
}

# die polygon: OpenROAD takes an L-shaped die and core, so the notch is no rectangle with a blockage
set die [list 0 $notch_h $notch_w $notch_h $notch_w 0 $die_w 0 $die_w $die_h 0 $die_h]
set core [list $margin_x [expr {$notch_h + $margin_y}] [expr {$notch_w + $margin_x}] [expr {$notch_h + $margin_y}] \
  [expr {$notch_w + $margin_x}] $margin_y [expr {$die_w - $margin_x}] $margin_y \
  [expr {$die_w - $margin_x}] [expr {$die_h - $margin_y}] $margin_x [expr {$die_h - $margin_y}]]
initialize_floorplan -site $site -die_area $die -core_area $core

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset $top_track_offset -x_pitch $top_track_pitch -y_offset $top_track_offset -y_pitch $top_track_pitch

# macros
dict for {name place} $places {
  lassign $place x y orient
  set inst [dict get $macros $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# rows cut around the macros' halos and the line-buffer gaps
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set row_index 0
for {set y $margin_y} {$y + $site_height <= $die_h - $margin_y + 1e-6} {set y [expr {$y + $site_height}]} {
  set orient [expr {$row_index % 2 ? "MX" : "R0"}]
  foreach piece [row_pieces $die_w $notch_w $notch_h $y $keepouts] {
    lassign $piece x0 x1
    set sites [expr {int(round(($x1 - $x0) / $track_x_pitch))}]
    if {$sites > 0} {
      odb::dbRow_create $block ROW_${row_index}_[expr {round($x0)}] $site_master \
        [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] $orient HORIZONTAL $sites [$site_master getWidth]
    }
  }
  incr row_index
}

# halos and gaps as hard blockages, for placers that fill beyond rows
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, 0.0)}]
  set y0 [expr {max($y0, 0.0)}]
  set x1 [expr {min($x1, $die_w)}]
  set y1 [expr {min($y1, $die_h)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

# pins: each reaches 1 um into the core, through the margin
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc pin_vertical {name x y_edge direction length} {
  global pin_layer_vertical pin_width
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x [expr {$y_edge + $direction * $length / 2.0}]] \
    -pin_size [list $pin_width $length]
}

proc pin_horizontal {name layer x_edge y direction length} {
  global pin_width
  place_pin -pin_name $name -layer $layer -location [list [expr {$x_edge + $direction * $length / 2.0}] $y] \
    -pin_size [list $length $pin_width]
}

set pin_reach_x [expr {$margin_x + 1.0}]
set pin_reach_y [expr {$margin_y + 1.0}]

# north edge: clocks, resets, strap and both input streams
set north_pitch [expr {$north_pin_pitch_tracks * $track_x_pitch}]
set stream_bits {}
foreach stream {lag lead} {
  dict set stream_bits $stream [concat ${stream}_tvalid ${stream}_tuser ${stream}_tlast [bus ${stream}_tdata 32]]
}
set north_groups [list \
  [expr {$margin_x + 20}] {apb_clk apb_rst_n inst_id} \
  [expr {$die_w * 0.2}] [dict get $stream_bits lag] \
  [expr {$die_w / 2.0 - 2 * $north_pitch}] {pix_rst_n pix_clk} \
  [expr {$die_w / 2.0 + 20}] [dict get $stream_bits lead]]
foreach {x_start names} $north_groups {
  set x [snap_up $x_start $track_x_pitch]
  foreach name $names {
    pin_vertical $name $x $die_h -1 $pin_reach_y
    set x [expr {$x + $north_pitch}]
  }
}

# output stream on the notch's inner edges, on both sides of its corner
# the router takes the outside of the outline for an obstruction, and a pin that touches the notch's
# edge counts as a short against it, so these pins stand a spacing back from the edge
set out_bits [concat [bus out_tdata 32] out_tvalid out_tuser out_tlast]
set out_top [lrange $out_bits 0 17]
set out_side [lrange $out_bits 18 end]
set x [snap_down [expr {$notch_w - $corner_clearance}] $track_x_pitch]
foreach name $out_top {
  pin_vertical $name $x [expr {$notch_h + $notch_pin_inset}] 1 [expr {$pin_reach_y - $notch_pin_inset}]
  set x [expr {$x - $out_pin_pitch_tracks * $track_x_pitch}]
}
set y [snap_down [expr {$notch_h - $corner_clearance}] $track_y_pitch]
set index 0
foreach name $out_side {
  pin_horizontal $name [lindex $pin_layers_horizontal [expr {$index % 2}]] [expr {$notch_w + $notch_pin_inset}] $y 1 \
    [expr {$pin_reach_x - $notch_pin_inset}]
  set y [expr {$y - $out_pin_pitch_tracks * $track_y_pitch}]
  incr index
}

# west and east edges: each west port and its east partner at the same height
set side_pairs {}
foreach suffix [concat psel penable pwrite [bus paddr 13] [bus pwdata 32] [bus prdata 32] pready pslverr] {
  lappend side_pairs apbw_$suffix apbe_$suffix
}
lappend side_pairs fsync_w fsync_e scan_en_w scan_en_e scan_mode_w scan_mode_e
foreach west [bus scan_in_w 8] east [bus scan_out_e 8] {
  lappend side_pairs $west $east
}
set y [snap_down [expr {$die_h - $margin_y - 15}] $track_y_pitch]
set index 0
foreach {west east} $side_pairs {
  set layer [lindex $pin_layers_horizontal [expr {$index % 2}]]
  pin_horizontal $west $layer 0 $y 1 $pin_reach_x
  pin_horizontal $east $layer $die_w $y -1 $pin_reach_x
  incr index
  set y [expr {$y - $side_pin_pitch_tracks * $track_y_pitch}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# clean bands along the abutted and notch edges: routing obstructions, open only where a pin crosses
# the band is only the outer part of the margin, since a band over the whole margin left the global
# router two tracks in each pin's gcell for four or five pins' nets
set band $clean_band_width
set clean_margins [list \
  [list 0 $notch_h $band $die_h] \
  [list 0 $notch_h [expr {$notch_w + $band}] [expr {$notch_h + $band}]] \
  [list $notch_w 0 [expr {$notch_w + $band}] [expr {$notch_h + $band}]] \
  [list [expr {$die_w - $band}] 0 $die_w $die_h]]
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pin_boxes [[$box getTechLayer] getName] \
        [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
foreach margin $clean_margins {
  lassign $margin mx0 my0 mx1 my1
  set along_y [expr {$my1 - $my0 > $mx1 - $mx0}]
  foreach layer $margin_layers {
    set clearance [expr {$along_y ? $track_y_pitch : $track_x_pitch}]
    set openings {}
    if {[dict exists $pin_boxes $layer]} {
      foreach pin [dict get $pin_boxes $layer] {
        lassign $pin px0 py0 px1 py1
        if {$px1 <= $mx0 || $px0 >= $mx1 || $py1 <= $my0 || $py0 >= $my1} {
          continue
        }
        if {$along_y} {
          lappend openings [list [expr {$py0 - $clearance}] [expr {$py1 + $clearance}]]
        } else {
          lappend openings [list [expr {$px0 - $clearance}] [expr {$px1 + $clearance}]]
        }
      }
    }
    set start [expr {$along_y ? $my0 : $mx0}]
    set end [expr {$along_y ? $my1 : $mx1}]
    foreach opening [lsort -real -index 0 $openings] {
      lassign $opening open_start open_end
      if {$open_start > $start} {
        if {$along_y} {
          create_obstruction -region [list $mx0 $start $mx1 $open_start] -layer $layer
        } else {
          create_obstruction -region [list $start $my0 $open_start $my1] -layer $layer
        }
      }
      set start [expr {max($start, $open_end)}]
    }
    if {$start < $end} {
      if {$along_y} {
        create_obstruction -region [list $mx0 $start $mx1 $end] -layer $layer
      } else {
        create_obstruction -region [list $start $my0 $end $my1] -layer $layer
      }
    }
  }
}

report_design_area
write_db $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
