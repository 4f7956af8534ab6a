source flow/settings.tcl

set corner [env_or VIEW_CORNER slow]
set side [env_or VIEW_SIDE model]
set view_db [env_or VIEW_DB $build_dir/final.odb]
set view_parasitics [env_or VIEW_PARASITICS [env_or VIEW_DIR build/views]/${design}_$corner.spef]
set view_model [env_or VIEW_MODEL $build_dir/${design}_$corner.lib]
set check_dir [env_or VIEW_DIR build/views]/$corner/check
set view_limit [env_or VIEW_LIMIT 0.160]
file mkdir $check_dir

# worst slack through each port for each clock, the clock that captures an input's paths or
# launches an output's, so that each arc of the model meets the block's paths that it stands for
proc port_timing {file} {
  set count 0
  set out [open $file w]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set input [expr {[get_property $port direction] eq "input"}]
    foreach clock [all_clocks] {
      foreach delay {max min} {
        if {$input} {
          set paths [find_timing_paths -path_delay $delay -through $port -to $clock -group_path_count 1 -sort_by_slack]
        } else {
          set paths [find_timing_paths -path_delay $delay -from $clock -through $port -group_path_count 1 -sort_by_slack]
        }
        if {[llength $paths] > 0} {
          puts $out [format "%s %s %s %.4f" [get_full_name $port] $delay [get_full_name $clock] \
            [get_property [lindex $paths 0] slack]]
          incr count
        }
      }
    }
  }
  close $out
  return $count
}

if {$side eq "block"} {
  # the routed block with its parasitics at this corner
  set libs [dict create slow $slow_libs fast $fast_libs typ [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
    $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]]
  foreach lib [dict get $libs $corner] {
    read_liberty $lib
  }
  read_db $view_db

  # the block's own constraints as a top sees them: no driving cell, which would stand between the
  # clock port and the model's arcs, and no case analysis, so that the scan controls are timed
  set sdc_copy $check_dir/constraints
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
  set ::clock_tree_built 0
  read_sdc $sdc_copy/[file tail $sdc_file]
  set_propagated_clock [all_clocks]
  source $rc_script
  read_spef $view_parasitics

  # a top with only the block in it, for the model's session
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
  set wrapper [open $check_dir/${design}_view.v w]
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

  puts "views: $corner block timed at its ports, [port_timing $check_dir/block.timing] checks"
  exit
}

# the model alone in that top, under the same constraints
read_liberty $view_model
read_verilog $check_dir/${design}_view.v
link_design ${design}_view
set ::clock_tree_built 0
read_sdc $check_dir/constraints/[file tail $sdc_file]
set_propagated_clock [all_clocks]
port_timing $check_dir/model.timing

foreach which {block model} {
  set in [open $check_dir/$which.timing]
  set $which {}
  foreach line [split [string trim [read $in]] \n] {
    lassign $line name delay clock slack
    dict set $which "$name $delay $clock" $slack
  }
  close $in
}

# each check against the block's; a check on one side only fails, and so does a port with none
set out [open $check_dir/compare.txt w]
puts $out [format "%-22s %-5s %-8s %9s %9s %9s" port check clock block model difference]
set worst 0.0
set worst_check ""
set missing {}
foreach key [lsort -dictionary [dict keys [dict merge $block $model]]] {
  lassign $key name delay clock
  if {![dict exists $block $key] || ![dict exists $model $key]} {
    lappend missing "$key ([expr {[dict exists $block $key] ? "block" : "model"} only])"
    continue
  }
  set difference [expr {[dict get $model $key] - [dict get $block $key]}]
  if {abs($difference) > $worst} {
    set worst [expr {abs($difference)}]
    set worst_check $key
  }
  puts $out [format "%-22s %-5s %-8s %9.4f %9.4f %9.4f" $name $delay $clock [dict get $block $key] \
    [dict get $model $key] $difference]
}
close $out
set timed [lsort -unique [lmap key [dict keys [dict merge $block $model]] {lindex $key 0}]]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  if {[get_full_name $port] ni $timed} {
    lappend missing "[get_full_name $port] (no check on either side)"
  }
}
puts [format "views: %s model against the block, %d checks, largest difference %.3f ns (%s), %d on one side only" \
  $corner [dict size $block] $worst $worst_check [llength $missing]]
foreach item $missing {
  puts "  $item"
}
if {$worst > $view_limit || [llength $missing] > 0} {
  error "views: the $corner model is more than $view_limit ns from the block or lacks a check"
}
