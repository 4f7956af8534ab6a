source flow/settings.tcl

set mode [env_or HANDOFF_MODE func]
set side [env_or HANDOFF_SIDE source]
set view_db [env_or VIEW_DB $build_dir/final.odb]
set handoff_dir [env_or HANDOFF_DIR build/handoff]
set report_dir $handoff_dir/reports
set written $handoff_dir/${design}_$mode.sdc
file mkdir $report_dir

# the routed block at the three corners, each with its own parasitics
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $view_db
source $rc_script
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner [env_or HANDOFF_PARASITICS build/views]/${design}_$corner.spef
}

# the mode's constraints as sign-off reads them, after the tree, so that the port budgets count from
# the register nearest the mean clock arrival; the writer spells out every command with its values
if {$side eq "source"} {
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -compatible $written

  # driving cells without the library that the writer names, the slow one, so that the file also
  # reads where only the typical or fast libraries are loaded
  set in [open $written]
  set text [read $in]
  close $in
  regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
  set out [open $written w]
  puts -nonewline $out $text
  close $out
} else {
  set in [open $written]
  set text [read $in]
  close $in
  if {[regexp -line {^\s*source\s} $text]} {
    error "handoff: $written sources another file"
  }
  read_sdc $written
}

# worst slack through every port, over the three corners
set out [open $report_dir/sdc_${mode}_$side.timing w]
foreach port [concat [all_inputs] [all_outputs]] {
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -through $port -group_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
      puts $out [format "%s %s %.4f" [get_full_name $port] $delay [get_property $path slack]]
    }
  }
}
puts $out [format "worst max %.4f" [sta::worst_slack -max]]
puts $out [format "worst min %.4f" [sta::worst_slack -min]]
close $out
if {$side eq "source"} {
  exit
}

# the written file must time the block as the mode's own constraints do
set in [open $report_dir/sdc_${mode}_source.timing]
set source {}
foreach line [split [string trim [read $in]] \n] {
  dict set source [lrange $line 0 1] [lindex $line 2]
}
close $in
set in [open $report_dir/sdc_${mode}_written.timing]
set differences {}
set compared 0
foreach line [split [string trim [read $in]] \n] {
  set key [lrange $line 0 1]
  if {![dict exists $source $key]} {
    lappend differences "$key only with the written file"
    continue
  }
  incr compared
  if {abs([lindex $line 2] - [dict get $source $key]) > 0.0005} {
    lappend differences "$key [dict get $source $key] against [lindex $line 2]"
  }
  dict unset source $key
}
close $in
foreach key [dict keys $source] {
  lappend differences "$key only with the mode's constraints"
}
puts "handoff: $written, $compared checks compared, [llength $differences] differ"
foreach item $differences {
  puts "  $item"
}
if {[llength $differences] > 0} {
  error "handoff: $written times the block otherwise than constraints/${design}_$mode.sdc"
}
