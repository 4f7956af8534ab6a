source flow/settings.tcl

set corner [env_or VIEW_CORNER slow]
set view_db [env_or VIEW_DB $build_dir/final.odb]
set view_parasitics [env_or VIEW_PARASITICS $build_dir/final.spef]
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

# routed parasitics; a database before routing takes the placement estimate
source $rc_script
if {$view_parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  read_spef $view_parasitics
}

# the block's own timing at its ports, for the comparison with the model, and a top with only the
# block in it to time the model in the same way
set ports [open $view_dir/${design}_$corner.ports w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay -through $port -group_path_count 1]
    if {[llength $path] > 0} {
      puts $ports [format "%-22s %s %9.4f" $name $delay [get_property [lindex $path 0] slack]]
    }
  }
}
close $ports

set buses {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set width 1
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
    set width [expr {$bit + 1}]
  }
  set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
  if {![dict exists $buses $name] || [lindex [dict get $buses $name] 1] < $width} {
    dict set buses $name [list $direction $width]
  }
}
set wrapper [open $view_dir/${design}_view.v w]
puts $wrapper "module ${design}_view ("
puts $wrapper "  [join [dict keys $buses] ",\n  "]\n);"
dict for {name port} $buses {
  lassign $port direction width
  puts $wrapper [format "  %s %s%s;" $direction [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}] $name]
}
puts $wrapper "  $design u_view ("
puts $wrapper "    [join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] ",\n    "]\n  );"
puts $wrapper "endmodule"
close $wrapper
report_checks -path_delay max -group_path_count 5 -format end > $view_dir/${design}_$corner.setup.rpt

write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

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
  }
  close $in
  close $out
}
