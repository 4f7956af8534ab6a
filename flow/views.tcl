source flow/settings.tcl

set corner [env_or VIEW_CORNER slow]
set view_db [env_or VIEW_DB $build_dir/final.odb]
set view_parasitics [env_or VIEW_PARASITICS [env_or VIEW_DIR build/views]/${design}_$corner.spef]
set view_dir [env_or VIEW_DIR build/views]/$corner
set pin_clearance 0.42
set pin_standoff 2.0
file mkdir $view_dir

# libraries of this corner alone, since a session with several gives every view the slow
# corner's clock-to-output
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $view_db

# constraints copied without driving cells, which name the slow library and would put the clock
# port's driver into every arc, and without the scan case analysis, so that one model serves
# both modes and keeps the scan enables' feedthrough
set sdc_copy $view_dir/constraints
file mkdir $sdc_copy
foreach file [glob [file dirname $sdc_file]/*.sdc] {
  set in [open $file]
  set out [open $sdc_copy/[file tail $file] w]
  foreach line [split [read $in] \n] {
    if {![regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
# port delays from the clock ports' edges, as the model's arcs count them at a top
set ::clock_tree_built 0
read_sdc $sdc_copy/[file tail $sdc_file]
set_propagated_clock [all_clocks]

# parasitics of this corner; a database before routing takes the placement estimate
source $rc_script
if {$view_parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $view_parasitics
}
report_checks -path_delay max -group_path_count 5 -format end > $view_dir/${design}_$corner.setup.rpt

# lockup latches launch only where they open, on the falling edge. Their D to Q arc is taken out
# of the model, because through it the model writer added a rising-edge arc to scan_out_e that
# the block does not have, 2.9 to 3.7 ns early for hold on the layout of 206bb35
set latches [all_registers -level_sensitive -cells]
foreach data [all_registers -level_sensitive -data_pins] {
  set latch [get_cells -of_objects $data]
  foreach output [get_pins -of_objects $latch -filter "direction == output"] {
    set_disable_timing -from [get_property $data name] -to [get_property $output name] $latch
  }
}
puts "views: D to Q arcs of [llength $latches] latches left out"

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.raw.lib

# inputs that the constraints bound with set_max_delay -ignore_clock_latency (the resets, and scan
# controls that reach the other clock's registers). A Liberty check counts the block's clock tree,
# so the model would be optimistic there by the capture register's clock arrival. The model's arc is
# the worst of its registers with their arrivals counted, which need not be the block's worst
# register once registers of different arrivals share the arc, so the arc is raised by the smallest
# sum of slack and arrival over the registers less the worst slack; with one register, or when the
# worst register also has the smallest sum, that is its arrival
set offsets [open $view_dir/${design}_$corner.offsets w]
foreach port [all_inputs -no_clocks] {
  foreach clock [all_clocks] {
    set path [lindex [find_timing_paths -path_delay max -through $port -to $clock -group_path_count 1 -sort_by_slack] 0]
    if {$path eq "" || ![$path is_path_delay] || [$path target_clk_delay] != 0.0} {
      continue
    }
    set worst [get_property $path slack]
    set lowest {}
    set endpoint {}
    foreach each [find_timing_paths -path_delay max -through $port -to $clock -group_path_count 100000 \
                    -endpoint_path_count 1 -sort_by_slack] {
      if {![$each is_path_delay] || [$each target_clk_delay] != 0.0} {
        continue
      }
      set sum [expr {[get_property $each slack] + ([$each target_clk_arrival] - [$each target_clk_time]) * 1e9}]
      if {$lowest eq "" || $sum < $lowest} {
        set lowest $sum
        set endpoint [get_full_name [get_property $each endpoint]]
      }
    }
    set raise [expr {$lowest - $worst}]
    if {$raise > 0.0} {
      puts $offsets [format "%s %s setup %.4f %s" [get_full_name $port] [get_full_name $clock] $raise $endpoint]
    }
  }
}
close $offsets

proc cut_box {box hole} {
  lassign $box x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$x1 <= $hx0 || $x0 >= $hx1 || $y1 <= $hy0 || $y0 >= $hy1} {
    return [list $box]
  }
  set pieces {}
  if {$x0 < $hx0} {
    lappend pieces [list $x0 $y0 $hx0 $y1]
  }
  if {$x1 > $hx1} {
    lappend pieces [list $hx1 $y0 $x1 $y1]
  }
  set left [expr {max($x0, $hx0)}]
  set right [expr {min($x1, $hx1)}]
  if {$y0 < $hy0} {
    lappend pieces [list $left $y0 $right $hy0]
  }
  if {$y1 > $hy1} {
    lappend pieces [list $left $hy1 $right $y1]
  }
  return $pieces
}

# pin and obstruction shapes of a LEF that reach into the notch, the overlap layer aside; a shape
# that is not a RECT is reported too, since it is not measured
proc notch_shapes {file notch} {
  lassign $notch nx0 ny0 nx1 ny1
  set found {}
  set layer ""
  set in [open $file]
  foreach line [split [read $in] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    if {$layer eq "OVERLAP"} {
      continue
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {$x0 < $nx1 && $x1 > $nx0 && $y0 < $ny1 && $y1 > $ny0} {
        lappend found "$layer $x0 $y0 $x1 $y1"
      }
    } elseif {[regexp {^\s*(POLYGON|PATH|RECT|VIA)\M} $line]} {
      lappend found "$layer unread: [string trim $line]"
    }
  }
  close $in
  return $found
}

# abstract, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$design.raw.lef

  # the notch belongs to the chip: the abstract closes it on every layer, but the output stream's
  # pins face into it, so the notch is cut out of each obstruction and stays open for routing
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set corners [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
    [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]]
  set outline [[$block getDieAreaPolygon] getPoints]
  set missing {}
  foreach point $corners {
    if {$point ni $outline} {
      lappend missing $point
    }
  }
  if {[llength $missing] != 1} {
    error "abstract: expected one notched corner, found [llength $missing]"
  }
  lassign [lindex $missing 0] cx cy
  set inner {}
  foreach point $outline {
    lassign $point px py
    if {$px != $cx && $py != $cy && $point ni $corners} {
      set inner $point
    }
  }
  lassign $inner ix iy
  set notch [list [expr {min($cx, $ix) / double($dbu)}] [expr {min($cy, $iy) / double($dbu)}] \
    [expr {max($cx, $ix) / double($dbu)}] [expr {max($cy, $iy) / double($dbu)}]]
  puts "abstract: notch $notch um left open"

  # the abstract grows the shapes next to each pin over it, which closes the openings that the
  # block's clean bands keep at its pins, so each pin is cut out again with a track of room beside it,
  # and out to the outline where the pin stands back from it
  lassign $notch nx0 ny0 nx1 ny1
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}] \
    die_x0 die_y0 die_x1 die_y1
  set holes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
          x0 y0 x1 y1
        set left [expr {$y1 <= $ny1 ? $nx1 : $die_x0}]
        set bottom [expr {$x1 <= $nx1 ? $ny1 : $die_y0}]
        if {$x0 - $left <= $pin_standoff} {
          set x0 $left
        }
        if {$y0 - $bottom <= $pin_standoff} {
          set y0 $bottom
        }
        if {$die_x1 - $x1 <= $pin_standoff} {
          set x1 $die_x1
        }
        if {$die_y1 - $y1 <= $pin_standoff} {
          set y1 $die_y1
        }
        dict lappend holes [[$box getTechLayer] getName] [list [expr {$x0 - $pin_clearance}] [expr {$y0 - $pin_clearance}] \
          [expr {$x1 + $pin_clearance}] [expr {$y1 + $pin_clearance}]]
      }
    }
  }

  set in [open $view_dir/$design.raw.lef]
  set out [open $build_dir/$design.lef w]
  set in_obstruction 0
  set layer ""
  set layer_line ""
  foreach line [split [string trimright [read $in] \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      set layer_line $line
    } elseif {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set pieces [cut_box [list $x0 $y0 $x1 $y1] $notch]
      if {[dict exists $holes $layer]} {
        foreach hole [dict get $holes $layer] {
          set pieces [concat {*}[lmap piece $pieces {cut_box $piece $hole}]]
        }
      }
      foreach piece $pieces {
        if {$layer_line ne ""} {
          puts $out $layer_line
          set layer_line ""
        }
        puts $out "${indent}RECT [join [lmap value $piece {format %.3f $value}] { }] ;"
      }
    } else {
      puts $out $line
    }

    # the footprint as an L on the overlap layer, while SIZE stays the bounding box
    if {[regexp {^\s*OBS\s*$} $line]} {
      puts $out "    LAYER OVERLAP ;"
      puts $out "      POLYGON [join [lmap point $outline {format {%.3f %.3f} {*}[lmap value $point {expr {$value / double($dbu)}}]}] { }] ;"
    }
  }
  close $in
  close $out

  set intrusions [notch_shapes $build_dir/$design.lef $notch]
  if {[llength $intrusions] > 0} {
    error "abstract: [llength $intrusions] shapes inside the notch, first [lrange $intrusions 0 4]"
  }
  puts "abstract: footprint [llength $outline] corners on OVERLAP, no pin or obstruction inside the notch"
}
