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
set width_min [dict get [list \
  row [expr {2 * $margin_x + 3 * $lb_w + 4 * $channel_min}] \
  column [expr {2 * $margin_x + $east_strip_width + $lb_w + 2 * $cb_w + $correction_channel_width + 2 * $channel_min}] \
  rows [expr {2 * $margin_x + $east_strip_width + 2 * $lb_w + $channel_min + $cb_w + 6 * $halo_x}]] $floorplan_topology]

# the correction buffers in two facing pairs above the notch, with the output registers below them at
# the corner; the channel between the columns carries the output data and the correction logic's
# wiring past the memories: with only their halos between them it was a track short, and with cells
# in it the pins of those cells overflowed its mouths
# the correction buffers stand off the west edge by a channel of their own, since the wires from the
# correction band to the corner and the north that pass west of them filled the margin alone
proc west_column {HN} {
  global correction_channel_width margin_x margin_y cb_w cb_h halo_y track_x_pitch site_height
  global corner_band_height correction_band_height west_channel_width
  set low_y [snap_up [expr {$HN + $margin_y + $corner_band_height}] $site_height]
  set high_y [snap_up [expr {$low_y + $cb_h + $correction_band_height}] $site_height]
  set west_x [snap_up [expr {$margin_x + $west_channel_width}] $track_x_pitch]
  set east_x [snap_up [expr {$west_x + $cb_w + $correction_channel_width}] $track_x_pitch]
  dict set places CB0 [list $west_x $low_y MX]
  dict set places CB1 [list $west_x $high_y R0]
  dict set places CB2 [list $east_x $low_y MX]
  dict set places CB3 [list $east_x $high_y R0]
  set channel [list [expr {$west_x + $cb_w}] [expr {$low_y - $halo_y}] $east_x [expr {$high_y + $cb_h + $halo_y}]]
  set west [list $margin_x [expr {$low_y - $halo_y}] $west_x [expr {$high_y + $cb_h + $halo_y}]]
  return [list $places [list $channel $west]]
}

proc macro_size {name} {
  global lb_w lb_h cb_w cb_h
  if {[string match LB* $name]} {
    return [list $lb_w $lb_h]
  }
  return [list $cb_w $cb_h]
}

proc halo_boxes {places} {
  global halo_x halo_y
  set boxes {}
  dict for {name place} $places {
    lassign $place x y
    lassign [macro_size $name] w h
    lappend boxes [list [expr {$x - $halo_x}] [expr {$y - $halo_y}] [expr {$x + $w + $halo_x}] [expr {$y + $h + $halo_y}]]
  }
  return $boxes
}

# macro places and keep-outs for a die of width W and height H with the notch's corner at (WN, HN),
# one procedure for each topology; each returns the places, the keep-outs and the routing channels
# that the line buffer leaves

# row: the line buffer in one row of three under the north strip and two at the south edge
proc macro_layout_row {W H WN HN} {
  global margin_x margin_y lb_w lb_h cb_w cb_h halo_x halo_y track_x_pitch site_height north_logic_height

  set gap [expr {($W - 2 * $margin_x - 3 * $lb_w) / 4.0}]
  set bin_y [snap_down [expr {$H - $margin_y - $north_logic_height - $cb_h}] $site_height]
  set lb_y [snap_down [expr {$bin_y - $halo_y - $lb_h}] $site_height]
  for {set i 0} {$i < 3} {incr i} {
    set x [snap_down [expr {$margin_x + $gap + $i * ($lb_w + $gap)}] $track_x_pitch]
    dict set places LB$i [list $x $lb_y R0]
  }
  dict set places BIN_I [list [snap_down [expr {$W / 2.0 - $cb_w - $halo_x}] $track_x_pitch] $bin_y MX]
  dict set places BIN_Q [list [snap_up [expr {$W / 2.0 + $halo_x}] $track_x_pitch] $bin_y MX]
  set lb4_x [snap_down [expr {$W - $margin_x - $lb_w}] $track_x_pitch]
  set lb3_x [snap_down [expr {$lb4_x - 2 * $halo_x - $lb_w}] $track_x_pitch]
  dict set places LB3 [list $lb3_x $margin_y MX]
  dict set places LB4 [list $lb4_x $margin_y MX]
  lassign [west_column $HN] west correction_channels
  set places [dict merge $places $west]

  set keepouts [concat [halo_boxes $places] $correction_channels]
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

# column: the line buffer stacked along the east edge in facing pairs, LB0 over LB1 and LB2 over LB3
# with two lanes in the band between each pair, and LB4 over the fourth band at the south edge; the
# bands open west onto the row engine, and back-to-back memories share their halos. A strip of rows
# east of the column holds the east ports' buffers and the frame-sync register
proc macro_layout_column {W H WN HN} {
  global margin_x margin_y lb_w lb_h cb_w cb_h halo_x halo_y track_x_pitch site_height north_logic_height
  global channel_min east_strip_width east_pocket_height

  set top [expr {$H - $margin_y - $north_logic_height}]
  set unit [expr {($top - $margin_y - 5 * $lb_h - 10 * $halo_y) / 5.0}]
  set x [snap_down [expr {$W - $margin_x - $east_strip_width - $halo_x - $lb_w}] $track_x_pitch]
  set y [expr {$top - $halo_y - $lb_h}]
  set stack [list LB0 R0 [expr {2 * $unit + 2 * $halo_y}] LB1 MX [expr {2 * $halo_y}] LB2 R0 [expr {2 * $unit + 2 * $halo_y}] \
    LB3 MX [expr {2 * $halo_y}] LB4 R0 0]
  foreach {name orient below} $stack {
    set y [snap_down $y $site_height]
    dict set places $name [list $x $y $orient]
    set y [expr {$y - $below - $lb_h}]
  }

  # bins under the north strip, west of the column by a channel, pins up to binning
  set bin_y [snap_down [expr {$top - $cb_h}] $site_height]
  set bin_q_x [snap_down [expr {$x - $halo_x - $channel_min - $halo_x - $cb_w}] $track_x_pitch]
  set bin_i_x [snap_down [expr {$bin_q_x - 2 * $halo_x - $cb_w}] $track_x_pitch]
  dict set places BIN_I [list $bin_i_x $bin_y MX]
  dict set places BIN_Q [list $bin_q_x $bin_y MX]
  lassign [west_column $HN] west correction_channels
  set places [dict merge $places $west]

  # the strip east of the column keeps rows only beside the side pins, for the port buffers and the
  # frame-sync register; below them it is a routing channel, since cells placed there filled it
  set strip [list [expr {$x + $lb_w + $halo_x}] $margin_y [expr {$W - $margin_x}] [expr {$top - $east_pocket_height}]]
  set keepouts [concat [halo_boxes $places] $correction_channels [list $strip]]
  set channels [list [list [expr {$bin_q_x + $cb_w + $halo_x}] [expr {$bin_y - $halo_y}] [expr {$x - $halo_x}] $top]]
  return [list $places [concat $keepouts $channels] $channels]
}

# rows: the line buffer in two facing rows of two, LB0 and LB1 under the bins with their pins down and
# LB2 and LB3 on the notch with their pins up, lanes 0 to 3 in the band between them, and LB4 at the
# south edge east of the notch; the correction buffers stand in one column west of the rows. A band
# between the notch and the lower row carries the row engine's wiring from the south to the correction
# and the output to the notch's pins: with the row on the notch, all of it met at the corner
proc macro_layout_rows {W H WN HN} {
  global margin_x margin_y lb_w lb_h cb_w cb_h halo_x halo_y track_x_pitch site_height north_logic_height
  global channel_min east_strip_width corner_band_height correction_band_height corner_channel_height

  set top [expr {$H - $margin_y - $north_logic_height}]
  set bin_y [snap_down [expr {$top - $cb_h}] $site_height]
  set x_east [snap_down [expr {$W - $margin_x - $east_strip_width - $halo_x - $lb_w}] $track_x_pitch]
  set x_west [snap_down [expr {$x_east - 2 * $halo_x - $channel_min - $lb_w}] $track_x_pitch]
  set row_a_y [snap_down [expr {$bin_y - 2 * $halo_y - $lb_h}] $site_height]
  set row_b_y [snap_up [expr {$HN + $margin_y + $corner_channel_height}] $site_height]
  dict set places LB0 [list $x_west $row_a_y R0]
  dict set places LB1 [list $x_east $row_a_y R0]
  dict set places LB2 [list $x_west $row_b_y MX]
  dict set places LB3 [list $x_east $row_b_y MX]
  dict set places LB4 [list $x_east $margin_y MX]
  dict set places BIN_I [list $x_west $bin_y MX]
  dict set places BIN_Q [list [snap_up [expr {$x_west + $cb_w + 2 * $halo_x}] $track_x_pitch] $bin_y MX]

  set y [snap_up [expr {$HN + $margin_y + $corner_band_height}] $site_height]
  foreach {name orient above} [list CB0 MX $correction_band_height CB1 R0 [expr {2 * $halo_y}] \
      CB2 MX $correction_band_height CB3 R0 0] {
    dict set places $name [list $margin_x $y $orient]
    set y [snap_up [expr {$y + $cb_h + $above}] $site_height]
  }

  set keepouts [halo_boxes $places]
  set channels {}
  foreach row_y [list $row_a_y $row_b_y] {
    lappend channels [list [expr {$x_west + $lb_w}] [expr {$row_y - $halo_y}] $x_east [expr {$row_y + $lb_h + $halo_y}]]
  }
  return [list $places [concat $keepouts $channels] $channels]
}

proc macro_layout {W H WN HN} {
  global floorplan_topology
  return [macro_layout_$floorplan_topology $W $H $WN $HN]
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

# height by bisection for the utilization, unless the settings keep an earlier outline's
set high $die_height
if {$die_height eq ""} {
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
}
lassign [die_for_height $high] die_w die_h notch_w notch_h places keepouts channels free
puts [format "floorplan: cells %.0f um2, die %.2f x %.2f um (%.2f:1), notch %.2f x %.2f um, free %.0f um2, utilization %.3f" \
  $cell_area $die_w $die_h [expr {$die_w / $die_h}] $notch_w $notch_h $free [expr {$cell_area / $free}]]

# every memory with its halo inside the core's L and clear of the others
set boxes [halo_boxes $places]
foreach name [dict keys $places] box $boxes {
  lassign [macro_size $name] w h
  lassign [dict get $places $name] mx my
  set inside_x [expr {$my < $notch_h + $margin_y - 1e-6 ? $notch_w + $margin_x : $margin_x}]
  if {$mx < $inside_x - 1e-6 || $mx + $w > $die_w - $margin_x + 1e-6 || $my < $margin_y - 1e-6 || \
      $my + $h > $die_h - $margin_y + 1e-6 || ($my < $notch_h + $margin_y - 1e-6 && $mx < $notch_w + $margin_x - 1e-6)} {
    error "macro $name at $mx $my leaves the core"
  }
  foreach other [dict keys $places] other_box $boxes {
    if {$other eq $name} {
      continue
    }
    lassign $other_box ox0 oy0 ox1 oy1
    lassign [dict get $places $other] ox oy
    lassign [macro_size $other] ow oh
    if {$mx < $ox + $ow + $halo_x - 1e-6 && $ox < $mx + $w + $halo_x - 1e-6 && \
        $my < $oy + $oh + $halo_y - 1e-6 && $oy < $my + $h + $halo_y - 1e-6} {
      error "macros $name and $other overlap with their halos"
    }
  }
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
