# functional ECO, routing: the changed nets of eco/eco2.tcl are routed with every other net held as it was.
# The router rips up wires beside the ones it routes, kept nets' and clock nets' too, whatever their
# wire type or dont_touch, so this session reads the placed layout as DEF, makes every kept signal
# net a special net whose shapes are special wires, which the router takes as fixed metal, and
# routes the nets of the route list alone on the guides of the ECO's global route. The routed nets'
# wiring is then written into the placed DEF by scripts/def_splice.py
source flow/settings.tcl
source flow/lp/settings.tcl

set eco [env_or ECO_NAME eco2]
set reports $build_dir/reports

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/${eco}_placed.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers

set route {}
set route_file [open $build_dir/${eco}_route_nets.txt]
while {[gets $route_file name] >= 0} {
  dict set route $name 0
}
close $route_file

proc shape_layer {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    return [[$via getBottomLayer] getName]
  }
  return [[$shape getTechLayer] getName]
}
proc overlaps {boxes layers layer sx0 sy0 sx1 sy1} {
  if {$layer ni $layers} {
    return 0
  }
  for {set bx [expr {$sx0 / $::bucket}]} {$bx <= $sx1 / $::bucket} {incr bx} {
    for {set by [expr {$sy0 / $::bucket}]} {$by <= $sy1 / $::bucket} {incr by} {
      if {![dict exists $boxes "$bx,$by"]} {
        continue
      }
      foreach box [dict get $boxes "$bx,$by"] {
        lassign $box x0 y0 x1 y1
        if {$sx0 < $x1 && $x0 < $sx1 && $sy0 < $y1 && $y0 < $sy1} {
          return 1
        }
      }
    }
  }
  return 0
}
proc bucket_box {boxes_var x0 y0 x1 y1} {
  upvar $boxes_var boxes
  for {set bx [expr {$x0 / $::bucket}]} {$bx <= $x1 / $::bucket} {incr bx} {
    for {set by [expr {$y0 / $::bucket}]} {$by <= $y1 / $::bucket} {incr by} {
      dict lappend boxes "$bx,$by" [list $x0 $y0 $x1 $y1]
    }
  }
}

# a kept net whose Metal1 wiring or first-cut via lies on a pin of a new cell shorts that pin, and is
# routed again; the cells report of eco/eco2.tcl names the new cells
set bucket [expr {5 * $dbu}]
set added {}
set cells_file [open $reports/9_${eco}_cells.rpt]
while {[gets $cells_file line] >= 0} {
  if {[regexp {^added (\S+) } $line -> name]} {
    dict set added $name 1
  }
}
close $cells_file
set pin_boxes {}
foreach net [$block getNets] {
  if {![dict exists $route [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![dict exists $added [[$iterm getInst] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    bucket_box pin_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set released {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $route [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[overlaps $pin_boxes {Metal1} [shape_layer $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      lappend released [$net getName]
      dict set route [$net getName] 0
      odb::dbWire_destroy $wire
      break
    }
  }
}
puts "eco: [llength $released] kept nets released, whose Metal1 or first cut lies on a new cell's pin"

# kept nets held: each wire becomes special wiring of the same shapes, vias and patches included
set held {}
set shapes 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $route $name]} {
    dict set route $name $net
    if {$wire ne "NULL"} {
      error "eco: net $name of the route list still has wiring"
    }
    continue
  }
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
set missing {}
dict for {name net} $route {
  if {$net eq "0"} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "eco: [llength $missing] nets of the route list are not in the layout, first [lindex $missing 0]"
}
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets with two or more pins have no wiring and are not on the route list, first [lindex $unrouted 0]"
}
puts "eco: [llength $held] kept nets held with $shapes shapes, [dict size $route] nets to route"

# the output pins stand back from the notch edge while the router works, by what the pin stage of
# release 1.1 drew out, since the router counts a pin on the outline as a short against the outside
# of the L. Only the nets' wiring leaves this session, so the pins keep their shapes in the layout
set pin_table [open [env_or ECO_PINS [file dirname [env_or ECO_START build/slc_lp/eco1.odb]]/reports/9_eco1_pins.rpt]]
gets $pin_table
set drawn 0
while {[gets $pin_table line] >= 0} {
  lassign $line name edge layer gap
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  set step [expr {round($gap * $dbu)}]
  if {$edge eq "upper"} {
    set y0 [expr {$y0 + $step}]
  } else {
    set x0 [expr {$x0 + $step}]
  }
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  incr drawn
}
close $pin_table
puts "eco: $drawn output pins stand back from the notch edges while routing"

read_guides $build_dir/$eco.guide

# detailed routing. A pin of a new cell that held Metal2 wiring shuts in has no access point, and the
# router stops with the list of such pins: the held nets with Metal1 or Metal2 shapes within Metal2's
# spacing of those pins are released, and the router runs again, until every pin has access. A
# violation that the router leaves beside held wiring releases the held nets near it the same way
proc sbox_layer {sbox} {
  if {[$sbox isVia]} {
    set via [$sbox getTechVia]
    if {$via eq "NULL"} {
      set via [$sbox getBlockVia]
    }
    return [[$via getBottomLayer] getName]
  }
  return [[$sbox getTechLayer] getName]
}
set spacing [expr {round(0.21 * $dbu)}]
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/9_${eco}_drc.rpt -droute_time_limit $route_time_limit} message]
  set access_log [utl::teeStringEnd]
  set shut_boxes {}
  set shut 0
  if {!$failed} {
    set drc [open $reports/9_${eco}_drc.rpt]
    set drc_text [read $drc]
    close $drc
    set boxes [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $drc_text]
    # a violation may need room a few tracks away, on the layers above and below it
    set reach [expr {5 * $spacing}]
    foreach {- x0 y0 x1 y1} $boxes {
      bucket_box shut_boxes [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
        [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]
      incr shut
    }
    if {$shut == 0 || $round > 20} {
      break
    }
  }
  foreach {- pin} [regexp -all -inline -line {No access point for (\S+) \(} $access_log] {
    set split [string last / $pin]
    set name [string range $pin 0 [expr {$split - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\[ [ \\] ]} $name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no cell for the pin $pin that has no access point"
    }
    set box [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getBBox]
    bucket_box shut_boxes [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
      [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]
    incr shut
  }
  if {$failed && ($shut == 0 || $round > 20)} {
    error "eco: routing fails in round $round with $shut pins without access named: $message"
  }
  set count 0
  set still {}
  foreach net $held {
    set hit 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[overlaps $shut_boxes [expr {$failed ? {Metal1 Metal2} : {Metal1 Metal2 Metal3}}] [sbox_layer $sbox] \
               [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          set hit 1
          break
        }
      }
      if {$hit} {
        break
      }
    }
    if {!$hit} {
      lappend still $net
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    dict set route [$net getName] $net
    lappend released [$net getName]
    incr count
  }
  set held $still
  if {!$failed} {
    # with no held net near them, the routed nets that the violations name are routed anew, once
    if {$count == 0 && ![info exists rerouted_once]} {
      set rerouted_once 1
      foreach {- name} [regexp -all -inline {net:(\S+)} $drc_text] {
        if {[dict exists $route $name] && [set wire [[dict get $route $name] getWire]] ne "NULL"} {
          odb::dbWire_destroy $wire
          incr count
        }
      }
      puts "eco: round $round: $shut router violations, $count routed nets in them routed anew"
    } else {
      puts "eco: round $round: $shut router violations, $count held nets near them released"
    }
    if {$count == 0} {
      break
    }
    continue
  }
  if {$count == 0} {
    error "eco: pin access round $round: $shut pins shut in, and no held net lies near them"
  }
  puts "eco: pin access round $round: $shut pins shut in, $count held nets near them released"
}
set release_file [open $build_dir/${eco}_released_nets.txt w]
puts $release_file [join [lsort $released] \n]
close $release_file
puts "eco: [llength $released] kept nets released in all, [dict size $route] nets routed in round $round"

# antenna violations that the router's own cure left are bridged on the routed nets, which adds no
# cell, and the router cleans up after the bridges
set antennas [check_antennas -report_file $reports/9_${eco}_route_antennas.rpt]
if {$antennas > 0} {
  repair_antennas $antenna_cell -jumper_only
  detailed_route -output_drc $reports/9_${eco}_drc.rpt -droute_time_limit $route_time_limit
  puts "eco: $antennas antenna violations after routing, [check_antennas] after bridges"
}

set violations [open $reports/9_${eco}_drc.rpt]
puts "eco: [regexp -all {violation type} [read $violations]] router violations"
close $violations

# the held nets' special wiring is dropped again, so that the DEF holds the routed nets' wiring alone
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
set routed 0
dict for {name net} $route {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "eco: $routed of [dict size $route] nets routed"
set nets_file [open $build_dir/${eco}_routed_nets.txt w]
puts $nets_file [join [lsort [dict keys $route]] \n]
close $nets_file
write_def $build_dir/${eco}_routed.def
