set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# west to east in stripes, each stripe turning back, an odd count so that the chain ends in the east
proc serpentine {flops} {
  global dbu scan_stripe_height
  set ys [lmap flop $flops {lindex $flop 2}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set stripes [expr {max(1, int(round(($high - $low) / ($scan_stripe_height * $dbu))))}]
  if {$stripes % 2 == 0} {
    incr stripes
  }
  set step [expr {($high - $low + 1.0) / $stripes}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members {}
    foreach flop $flops {
      if {int(([lindex $flop 2] - $low) / $step) == $stripe} {
        lappend members $flop
      }
    }
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -integer $direction -index 1 $members]
  }
  return $order
}

# scan flops of each clock, from the timer's view of the clocks through the gates
set domains {}
set seen {}
dict for {clock chains} $scan_chains {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      error "[$inst getName] is clocked by [dict get $seen [$inst getName]] and $clock"
    }
    dict set seen [$inst getName] $clock
    lappend flops [list $inst {*}[centre $inst]]
  }
  dict set domains $clock $flops
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $seen [$inst getName]]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  error "scan flops on no chain clock: [lrange $unclocked 0 9]"
}

# bands of equal count from north to south, one chain each
set chain_order {}
dict for {clock chains} $scan_chains {
  set flops [lsort -integer -decreasing -index 2 [dict get $domains $clock]]
  set count [llength $flops]
  set bands [llength $chains]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set order [lmap flop [serpentine [lrange $flops $first $last]] {lindex $flop 0}]

    # no chain may end on a synchronizer's first stage
    set end [expr {[llength $order] - 1}]
    for {set k $end} {$k >= 0} {incr k -1} {
      if {![regexp $scan_sync_first_stage [[lindex $order $k] getName]]} {
        break
      }
    }
    if {$k < 0} {
      error "chain [lindex $chains $band] holds only synchronizer first stages"
    }
    set order [concat [lreplace $order $k $k] [list [lindex $order $k]]]
    dict set chain_order [lindex $chains $band] $order
  }
}

# stitch: scan_in_w[i], the flops Q to SCD, the lockup latch u_lockup<i>, which drives scan_out_e[i]
dict for {chain order} $chain_order {
  set latch {}
  foreach inst [$block getInsts] {
    if {[regexp "^[format $scan_lockup_pattern $chain]\$" [$inst getName]]} {
      set latch $inst
    }
  }
  if {$latch eq ""} {
    error "no lockup latch for chain $chain"
  }
  set latch_d [$latch findITerm D]
  set previous [$latch_d getNet]
  if {$previous eq "NULL" || [lsearch -exact [lmap bterm [$previous getBTerms] {$bterm getName}] "scan_in_w\[$chain\]"] < 0} {
    error "the latch of chain $chain is not fed by scan_in_w\[$chain\]"
  }
  $latch_d disconnect
  set link 0
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set q [$flop findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain${chain}_$link]
      $q connect $previous
    }
    incr link
  }
  $latch_d connect $previous
  puts "scan: chain $chain has [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# scan enable: a tree of buffers, each driving at most the fanout limit, clustered along the chains
set root [[$block findBTerm scan_en_w] getNet]
set loads {}
dict for {chain order} $chain_order {
  foreach flop $order {
    lappend loads [list [$flop findITerm SCE] {*}[centre $flop]]
  }
}
set db [ord::get_db]
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set master [$db findMaster [expr {$level == 0 ? $scan_enable_leaf_buffer : $scan_enable_buffer}]]
  set next {}
  for {set first 0} {$first < [llength $loads]} {incr first $scan_enable_fanout} {
    set group [lrange $loads $first [expr {$first + $scan_enable_fanout - 1}]]
    set index [llength $next]
    set buffer [odb::dbInst_create $block $master scan_en_tree_${level}_$index]
    set net [odb::dbNet_create $block scan_en_tree_${level}_$index]
    [$buffer findITerm X] connect $net
    set x 0
    set y 0
    foreach load $group {
      [lindex $load 0] connect $net
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
  }
  puts "scan: enable tree level $level has [llength $next] buffers"
  set loads $next
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $root
}
global_connect
