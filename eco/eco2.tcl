source flow/settings.tcl
source flow/clocks.tcl
source eco/eco_spef.tcl

set start_db [env_or ECO_START build/slc_lp/eco1.odb]
set change_file [env_or ECO_CHANGE eco/eco2_netlist.tcl]
set eco [env_or ECO_NAME eco2]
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
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script

# sign-off extracts once and takes 1.12 and 0.88 times that capacitance at its slow and fast corners.
# The changed paths are chains of small cells on long wires, whose delay grows faster than their
# capacitance (eco2-003: one path at +0.363 ns on the flow's capacitance and -0.227 ns at sign-off's
# slow corner), so placement, repair and global-route estimates take each corner's scaled values
set capacitance_scale {slow 1.12 fast 0.88}
set rc_lines [open $rc_script]
while {[gets $rc_lines line] >= 0} {
  if {[regexp {^\s*(set_layer_rc -layer \S+|set_wire_rc -signal|set_wire_rc -clock) -resistance (\S+) -capacitance (\S+)} \
         $line -> command resistance capacitance]} {
    dict for {corner scale} $capacitance_scale {
      {*}$command -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    }
  }
}
close $rc_lines
set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# the start: every cell with its master and place, and every signal net with its wiring
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set nets_before [$net getName] 1
  }
}
puts "eco: start [file tail $start_db], [dict size $before] cells, [dict size $nets_before] signal nets"

# netlist change, as the generated change list gives it
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc change_net {name} {
  if {$name eq "CONST0" || $name eq "CONST1"} {
    error "eco: a constant input must come from a tie cell in the change list"
  }
  set net [find_net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [string map {[ \\[ ] \\]} $name]]
    lappend ::new_nets $name
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

set new_nets {}
set added {}
set removed {}
set rewired {}
set touched {}

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] $net
  }
}

proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  lappend ::removed $name
}

proc eco_add {name master pins} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell [string map {[ \\[ ] \\]} $name]]
  foreach {pin net_name} $pins {
    set net [change_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::added $inst
  return $inst
}

proc eco_rewire {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [change_net $net_name]
  $iterm connect $net
  touch $net
  lappend ::rewired "$name/$pin"
}

# a new register: D from the change list, the other pins from the layout beside it
set registers {}
proc eco_register {name master d_net reset_nets {clock pix_clk}} {
  set inst [eco_add $name [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master] [list D $d_net]]
  lappend ::registers [list $inst $reset_nets $clock]
  return $inst
}

# decaps count as fill for the removal, so they are put back in their places afterwards
set decaps {}
foreach inst [$block getInsts] {
  if {[string match *decap* [[$inst getMaster] getName]]} {
    lappend decaps [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental
source $change_file
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: change list [file tail $change_file]: [llength $added] cells added, [llength $removed] removed, [llength $rewired] pins rewired, [llength $new_nets] nets new"

# each new cell at the mean place of the cells that its nets reach, before legalization
proc mean_place {inst} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$cell getLocation] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# cells are placed from those whose neighbours are already placed outwards
set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    set place [mean_place $inst]
    if {$place eq {}} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells reach no placed cell"
}

# new registers: the clock leaf, scan enable and reset of the nearest register on an ungated leaf
# of the register's clock with room for one more sink, and a place in the scan chain after that register
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc scan_successor {flop} {
  set next ""
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next $iterm
    }
  }
  return $next
}

proc leaf_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set max_leaf_sinks 8
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && [dict exists $before [$inst getName]]} {
    lappend flops $inst
  }
}
foreach item $registers {
  lassign $item inst reset_nets clock_name
  set best ""
  set best_distance 0
  set best_leaf ""
  set leaf_distance 0
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    if {![string match clknet_leaf_*_$clock_name [$clock getName]] || [leaf_sinks $clock] >= $max_leaf_sinks} {
      continue
    }
    if {[scan_successor $flop] eq ""} {
      continue
    }
    set d [distance $inst $flop]
    if {[[[$flop findITerm RESET_B] getNet] getName] ni $reset_nets} {
      if {$best_leaf eq "" || $d < $leaf_distance} {
        set best_leaf $flop
        set leaf_distance $d
      }
      continue
    }
    # a register of the same unit is preferred within four times the distance
    if {[lindex [split [$flop getName] .] 0] eq [lindex [split [$inst getName] .] 0]} {
      set d [expr {$d / 4}]
    }
    if {$best eq "" || $d < $best_distance} {
      set best $flop
      set best_distance $d
    }
  }
  # where no register on a free leaf has the reset, the nearest register on a free leaf gives the clock,
  # scan enable and chain place, and the nearest register with the reset gives the reset
  set reset_source $best
  if {$best eq "" && $best_leaf ne ""} {
    foreach other [$block getInsts] {
      set pin [$other findITerm RESET_B]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ni $reset_nets} {
        continue
      }
      set d [distance $inst $other]
      if {$reset_source eq "" || $d < $reset_distance} {
        set reset_source $other
        set reset_distance $d
      }
    }
    if {$reset_source ne ""} {
      set best $best_leaf
      set best_distance $leaf_distance
      puts "eco: [$inst getName] takes its reset from [$reset_source getName]"
    }
  }
  if {$best eq ""} {
    error "eco: no register with a free clock leaf and the reset of [$inst getName]"
  }
  set clock [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm RESET_B] connect [[$reset_source findITerm RESET_B] getNet]
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  set chain [[$best findITerm Q] getNet]
  set next [scan_successor $best]
  if {$next eq ""} {
    error "eco: [$best getName] has no scan successor"
  }
  [$inst findITerm SCD] connect $chain
  $next disconnect
  $next connect [[$inst findITerm Q] getNet]
  foreach pin {CLK RESET_B SCE SCD Q} {
    touch [[$inst findITerm $pin] getNet]
  }
  $inst setLocation {*}[$best getLocation]
  puts [format "eco: %s beside %s (%.1f um), clock %s with %d sinks, before %s in the chain" [$inst getName] \
    [$best getName] [expr {$best_distance / double($dbu)}] [$clock getName] [leaf_sinks $clock] \
    [[$next getInst] getName]]
}

# repair on the changed nets: slew, load and fanout where the new cells left a miss, then setup and
# hold on the paths that still miss. Existing cells may be resized or buffered only on those paths
# every cell and net that the change did not touch is held, so that repair acts on the changed nets
# and their drivers alone
set held_insts {}
set held_nets {}
set drivers {}
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    lappend held_insts $inst
  }
}
# a timing round on a routed ECO may also buffer the nets that the ECO before it routed
# (ECO_REPAIR_NETS), without routing them again unless repair changes them
set repairable {}
if {[env_or ECO_REPAIR_NETS ""] ne ""} {
  set names [open $::env(ECO_REPAIR_NETS)]
  while {[gets $names name] >= 0} {
    dict set repairable $name 1
  }
  close $names
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]]
      && ![dict exists $repairable [$net getName]]} {
    lappend held_nets $net
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
puts "eco: [llength $held_insts] cells and [llength $held_nets] nets held for repair"
# the changed cones spread small cells over long wires, with slews up to 1.2 ns at sign-off's slow
# corner; repair of the changed nets bounds their slew at a tenth of the period, and then goes on to
# close every changed path within its reach instead of stopping at a kept end that it may not touch
set_max_transition [env_or ECO_MAX_SLEW 1.0] [current_design]
set_opt_config -close_reachable 1
estimate_parasitics -placement

# on a routed start, the kept wiring's extracted parasitics (ECO_REPAIR_SPEF) replace the estimates,
# scaled as sign-off scales them; nets that repair changes are estimated again
if {[env_or ECO_REPAIR_SPEF ""] ne ""} {
  read_scaled_spef $::env(ECO_REPAIR_SPEF) $capacitance_scale $build_dir/${eco}_repair
  puts [format "eco: start's extracted wiring, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
}
repair_design

# a setup margin (ECO_SETUP_MARGIN, ns) covers what the estimates miss against the extracted wires
set repair_setup {repair_timing -setup}
if {[env_or ECO_SETUP_MARGIN ""] ne ""} {
  lappend repair_setup -setup_margin $::env(ECO_SETUP_MARGIN)
}
{*}$repair_setup
if {[sta::worst_slack -min] < 0} {
  repair_timing -hold
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts [format "eco: placed and repaired, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# repair may shift a kept cell by a site to make room; every kept cell goes back to its place, and
# the legalizer finds room for the new ones around them with every kept cell fixed
proc put_back_kept {} {
  set returned 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name]} {
      lassign [dict get $::before $name] master x y orient
      if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        $inst setOrient $orient
        $inst setLocation $x $y
        incr returned
      }
    }
  }
  return $returned
}

proc legalize_new {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::before [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach item $locked {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  return [lmap item $locked {lindex $item 0}]
}

puts "eco: [put_back_kept] kept cells put back after repair"
set locked [legalize_new]
check_placement
set moved 0
foreach inst $locked {
  lassign [dict get $before [$inst getName]] master x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    incr moved
  }
}
puts "eco: [llength $locked] cells kept, $moved of them moved"

# timing of the changed layout on its global routes
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
dict for {name net} $touched {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks $reports/9_${eco}_groute.rpt
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "eco: global route, setup %.3f ns, hold %.3f ns, %d nets routed again" $setup $hold [dict size $touched]]

# repair only where the change left a miss, on the changed paths
if {$setup < [env_or ECO_SETUP_MARGIN 0] || $hold < 0} {
  global_route -start_incremental
  foreach inst $held_insts {
    $inst setDoNotTouch 1
  }
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  {*}$repair_setup
  if {[sta::worst_slack -min] < 0} {
    repair_timing -hold
  }
  foreach inst $held_insts {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  # as after the first repair: kept cells back in their places, then fixed while the new ones are
  # legalized
  put_back_kept
  legalize_new
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        touch $net
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "eco: after repair, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
}

# decaps back in their places, then fill and supplies. The changed nets are routed in a session of
# their own (eco/eco2_route.tcl), from the DEF that this one writes, with every other net held
set restored 0
foreach item $decaps {
  lassign $item name master x y orient
  if {[$block findInst $name] eq "NULL"} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco: [llength $decaps] decaps, $restored of them put back"
filler_placement $fill_cells
global_connect
check_placement

# repair can leave a net it made without a pin, which the DEF leaves out
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    set net NULL
  }
  if {$net eq "NULL"} {
    dict unset touched $name
  }
}

# repair's trials on the nets that it may buffer undo their connections, which leaves such a net
# without wiring; it is routed again
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    touch $net
  }
}

# what changed against the start
set report [open $reports/9_${eco}_cells.rpt w]
set counts [dict create added 0 removed 0 moved 0 resized 0]
set now {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set now $name 1
  if {[string match sg13g2_fill_* $master]} {
    continue
  }
  if {![dict exists $before $name]} {
    dict incr counts added
    puts $report "added $name $master [$inst getLocation]"
    continue
  }
  lassign [dict get $before $name] old_master x y orient
  if {$old_master ne $master} {
    dict incr counts resized
    puts $report "resized $name $old_master $master"
  }
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    dict incr counts moved
    puts $report "moved $name ($x $y) to ([join [$inst getLocation]])"
  }
}
dict for {name info} $before {
  if {![dict exists $now $name] && ![string match sg13g2_fill_* [lindex $info 0]]} {
    dict incr counts removed
    puts $report "removed $name [lindex $info 0]"
  }
}
# nets are routed again where the ECO made or rewired them; a removed cell's output net is gone
set gone 0
foreach name [lsort [dict keys $nets_before]] {
  if {[$block findNet $name] eq "NULL"} {
    puts $report "gone $name"
    incr gone
  }
}
foreach name [lsort [dict keys $touched]] {
  puts $report "rerouted $name"
}
close $report
puts "eco: cells [dict get $counts added] added, [dict get $counts removed] removed, [dict get $counts moved] moved, [dict get $counts resized] resized; [dict size $touched] nets to route again, $gone gone"

# the nets to route, their guides and the placed layout with every kept net's wiring
set route_list [open $build_dir/${eco}_route_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $route_list $name
}
close $route_list
write_guides $build_dir/$eco.guide
write_def $build_dir/${eco}_placed.def
write_db $build_dir/${eco}_placed.odb
