# the placer takes each block as its bounding box, notch included: global placement counts the notch
# as taken, detailed placement moves every cell out of it, and check_placement fails a cell on a notch
# row with DPL-0011 (padding) against the block. The cells that the notch pins feed are therefore
# placed here, on the notch rows, and fixed, and the placement check accepts those faults alone.

# the boxes of a block instance's footprint on the overlap layer, in database units
proc block_footprint {inst} {
  lassign [$inst getLocation] origin_x origin_y
  set footprint {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[[$obstruction getTechLayer] getType] eq "OVERLAP"} {
      lappend footprint [list [expr {$origin_x + [$obstruction xMin]}] [expr {$origin_y + [$obstruction yMin]}] \
        [expr {$origin_x + [$obstruction xMax]}] [expr {$origin_y + [$obstruction yMax]}]]
    }
  }
  return $footprint
}

# the notch of a block instance: the part of its bounding box that the footprint leaves out
proc block_notch {inst} {
  set box [$inst getBBox]
  set footprint [block_footprint $inst]
  if {![llength $footprint]} {
    return {}
  }
  set xs [list [$box xMin] [$box xMax]]
  set ys [list [$box yMin] [$box yMax]]
  foreach piece $footprint {
    lassign $piece x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set open {}
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set covered 0
      foreach piece $footprint {
        lassign $piece px0 py0 px1 py1
        if {$x0 >= $px0 && $x1 <= $px1 && $y0 >= $py0 && $y1 <= $py1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend open [list $x0 $y0 $x1 $y1]
      }
    }
  }
  if {![llength $open]} {
    return {}
  }
  set notch [lindex $open 0]
  foreach piece $open {
    lassign $notch nx0 ny0 nx1 ny1
    lassign $piece x0 y0 x1 y1
    set notch [list [expr {min($nx0, $x0)}] [expr {min($ny0, $y0)}] [expr {max($nx1, $x1)}] [expr {max($ny1, $y1)}]]
  }
  return $notch
}

proc inside {box area} {
  lassign $box x0 y0 x1 y1
  lassign $area ax0 ay0 ax1 ay1
  return [expr {$x0 >= $ax0 && $y0 >= $ay0 && $x1 <= $ax1 && $y1 <= $ay1}]
}

proc overlapping {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other ox0 oy0 ox1 oy1
  return [expr {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0}]
}

# a cell moved onto the free site of a notch row nearest to a point, and fixed
proc fix_in_notch {block inst cell target_x target_y} {
  set notch [block_notch $inst]
  if {![llength $notch]} {
    error "[$inst getName]: the abstract gives no notch on the overlap layer"
  }
  set taken {}
  foreach other [$block getInsts] {
    if {$other ne $cell && ![[$other getMaster] isBlock] && [$other isPlaced]} {
      set box [$other getBBox]
      set spot [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[overlapping $spot $notch]} {
        lappend taken $spot
      }
    }
  }
  set width [[$cell getMaster] getWidth]
  set height [[$cell getMaster] getHeight]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
    if {[$box yMin] < $notch_y0 || [$box yMax] > $notch_y1 || [$box xMax] <= $notch_x0 || [$box xMin] >= $notch_x1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set row_x0 [$box xMin]
    set low [expr {$row_x0 + (max($row_x0, $notch_x0) - $row_x0 + $site - 1) / $site * $site}]
    set high [expr {min([$box xMax], $notch_x1)}]
    set x [expr {max($low, min($high - $width, $target_x - $width / 2))}]
    set x [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
    set y [$box yMin]
    for {set step 0} {$step * $site < $high - $low} {incr step} {
      set free 0
      foreach candidate [list [expr {$x - $step * $site}] [expr {$x + $step * $site}]] {
        if {$candidate < $low || $candidate + $width > $high} {
          continue
        }
        set spot [list $candidate $y [expr {$candidate + $width}] [expr {$y + $height}]]
        set free 1
        foreach other $taken {
          if {[overlapping $spot $other]} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {abs($candidate + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
          if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $candidate $y [$row getOrient]]
          }
          break
        }
      }
      if {$free} {
        break
      }
    }
  }
  if {![llength $best]} {
    error "[$cell getName]: no free site in the notch of [$inst getName]"
  }
  lassign $best cost x y orient
  $cell setOrient $orient
  $cell setLocation $x $y
  $cell setPlacementStatus FIRM
}

# the block instance in whose notch a point lies, or none
proc notch_at {block x y} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set notch [block_notch $inst]
      if {[llength $notch] && [inside [list $x $y $x $y] $notch]} {
        return $inst
      }
    }
  }
  return ""
}

# each cell that a block's out_* pin drives, nearest to the pin, and the net between them, kept from
# repair, which would otherwise put its own buffers on these nets outside the notch
proc place_notch_cells {block} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match out_* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      foreach load [$net getITerms] {
        if {![[[$load getInst] getMaster] isBlock]} {
          fix_in_notch $block $inst [$load getInst] [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
          [$load getInst] setDoNotTouch 1
          incr count
        }
      }
      $net setDoNotTouch 1
    }
    puts "notch: $count cells fixed in the notch of [$inst getName]"
  }
}

# check_placement, whose faults may only be the blocks against the cells in their notches; no cell
# may overlap a block's footprint
proc check_pair_placement {report} {
  set block [ord::get_db_block]
  set notch_cells 0
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set footprint [block_footprint $inst]
      if {![llength $footprint]} {
        set footprint [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      lappend blocks $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $footprint
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach {other outline footprint} $blocks {
      if {![overlapping $cell $outline]} {
        continue
      }
      foreach piece $footprint {
        if {[overlapping $cell $piece]} {
          error "placement: [$inst getName] overlaps [$other getName]"
        }
      }
      incr notch_cells
    }
  }

  file delete -force $report
  if {![catch {check_placement -verbose -report_file_name $report}]} {
    puts "placement: legal, $notch_cells cells in the notches"
    return
  }
  if {![file exists $report]} {
    error "placement: check_placement failed without a report"
  }
  set in [open $report]
  set text [read $in]
  close $in
  set categories [lsort -unique [regexp -all -inline {"[A-Za-z_]+_failures"} $text]]
  if {![llength $categories]} {
    error "placement: check_placement failed, and its report names no fault, see $report"
  }
  if {$categories ne {{"Padding_failures"}}} {
    error "placement: [join $categories {, }], see $report"
  }
  set names [lmap {inst outline footprint} $blocks {$inst getName}]
  foreach {match name} [regexp -all -inline {"name": "([^"]*)"} $text] {
    if {$name ni $names} {
      error "placement: padding fault of $name, see $report"
    }
  }
  if {$notch_cells == 0} {
    error "placement: padding faults of the blocks with no cell in a notch, see $report"
  }
  puts "placement: legal but for the blocks' bounding boxes, which check_placement counts against the $notch_cells cells in the notches (DPL-0011)"
}
