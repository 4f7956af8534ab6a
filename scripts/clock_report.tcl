source flow/settings.tcl

# corner of this session
set corner [env_or CLOCK_CORNER slow]
set corner_libs [dict create \
  slow $slow_libs \
  typ [string map {slow_1p08V_125C typ_1p20V_25C} $slow_libs] \
  fast $fast_libs]
set corner_conditions {slow "1.08 V, 125 C" typ "1.20 V, 25 C" fast "1.32 V, -40 C"}
if {![dict exists $corner_libs $corner]} {
  error "no corner $corner: name slow, typ or fast"
}
set report_dir [env_or CLOCK_REPORT_DIR build/clocks]
set insertion_limit [env_or CLOCK_INSERTION_LIMIT 3.0]
set skew_limit [env_or CLOCK_SKEW_LIMIT 0.6]

# layout: sign-off's copy with its parasitics of this corner while the flow has none newer, else
# the flow's routed netlist, else the tree stage's database
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
set signoff_dir [env_or CLOCK_SIGNOFF_DIR build/signoff]/[env_or CLOCK_SIGNOFF_NAME $design]
set layout_name [env_or CLOCK_LAYOUT final]
set netlist $signoff_dir/layout/final.v
set parasitics [lindex [lsort [glob -nocomplain $signoff_dir/parasitics/${corner}_*.spef]] 0]
set source "sign-off's extraction"
if {$parasitics eq "" || ![file exists $netlist] ||
    ([file exists $build_dir/$layout_name.v] && [file mtime $build_dir/$layout_name.v] > [file mtime $netlist])} {
  set netlist $build_dir/$layout_name.v
  set parasitics $build_dir/$layout_name.spef
  set source "the flow's extraction"
}
if {[file exists $netlist]} {
  if {![file exists $parasitics]} {
    error "$parasitics is missing"
  }
  if {[file mtime $parasitics] < [file mtime $netlist]} {
    error "$parasitics is older than $netlist"
  }
  set inputs [list $netlist $parasitics]
  set input_times [lmap file $inputs {file mtime $file}]
  read_verilog $netlist
  link_design $design
  set layout "$netlist with $parasitics, $source"
} else {
  if {![file exists $build_dir/6_cts.odb]} {
    error "neither $build_dir/$layout_name.v nor $build_dir/6_cts.odb exists"
  }
  set netlist $build_dir/6_cts.odb
  set parasitics ""
  set inputs [list $netlist]
  set input_times [lmap file $inputs {file mtime $file}]
  read_db $netlist
  set layout "$netlist, not routed: wires estimated from the placement"
}

# constraints after the tree, then wires
# the parasitics are read after the SDC, since a load set later is timed wrongly until they are read again
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$parasitics ne ""} {
  read_spef $parasitics
} else {
  source $rc_script
  estimate_parasitics -placement
}
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]} {
  error "parasitic annotation unread"
}

# the flow may rewrite the layout while it is read, which mixes two runs
foreach file $inputs time $input_times {
  if {![file exists $file] || [file mtime $file] != $time} {
    error "$file was rewritten while it was read"
  }
}

# rise latency at a pin, early and late
proc pin_latency {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  return [list $early $late]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# the timer's skew, which counts memories and clock gates too, with uncertainty and CRPR
# all clocks in one call, since OpenSTA's own command fails when given a clock
with_output_to_variable text {report_clock_skew -digits 3}
set timer_skews {}
foreach line [split $text \n] {
  regexp {^Clock (\S+)} $line -> clock
  if {[regexp {(-?[0-9]+\.[0-9]+) setup skew} $line -> value]} {
    dict set timer_skews $clock $value
  }
}

# arrivals at every sink, registers apart from memories and latches
# an arrival is the midpoint of early and late, which is the arrival without the 5% derates
set failures {}
set rows {}
set details {}
foreach clock {pix_clk apb_clk} {
  set registers {}
  set unread 0
  foreach group {edge_triggered level_sensitive} {
    foreach pin [all_registers -clock $clock -$group -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set latency [pin_latency $pin $clock]
      if {$latency eq ""} {
        incr unread
        continue
      }
      set arrival [mean $latency]
      set slew [expr {1000 * [get_property $pin slew_max_rise]}]
      set kind [expr {[string match RM_IHPSG13_* [get_property $cell ref_name]] ? "memory" : "register"}]
      if {$group eq "level_sensitive"} {
        set kind latch
      }
      if {$kind eq "register"} {
        lappend registers [list $arrival $slew [get_full_name $pin]]
      } else {
        lappend details [format "%-8s %-9s %-52s %8.3f %8.3f %8.3f %7.0f" $clock $kind [get_full_name $pin] \
          {*}$latency $arrival $slew]
      }
    }
  }
  if {$unread > 0} {
    lappend failures "$clock: $unread sinks without a rise arrival"
  }
  if {![llength $registers]} {
    lappend failures "$clock: no register reached"
    continue
  }

  set registers [lsort -real -index 0 $registers]
  set arrivals [lmap row $registers {lindex $row 0}]
  set slews [lmap row $registers {lindex $row 1}]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set spread [expr {$latest - $earliest}]

  if {[dict exists $timer_skews $clock]} {
    set timer_skew [dict get $timer_skews $clock]
  } else {
    lappend failures "$clock: report_clock_skew gave no figure"
    set timer_skew nan
  }

  lappend rows [format "%-8s %7d %8.3f %8.3f %8.3f %8.3f %10s %9.0f %9.0f" $clock [llength $registers] \
    $earliest [mean $arrivals] $latest $spread $timer_skew [mean $slews] [tcl::mathfunc::max {*}$slews]]
  lappend rows [format "  earliest %s" [lindex $registers 0 2]]
  lappend rows [format "  latest   %s" [lindex $registers end 2]]

  if {$clock eq "pix_clk"} {
    if {$latest > $insertion_limit} {
      lappend failures [format "pix_clk insertion %.3f ns over %.3f ns" $latest $insertion_limit]
    }
    if {$spread > $skew_limit} {
      lappend failures [format "pix_clk skew %.3f ns over %.3f ns" $spread $skew_limit]
    }
  }
}

# table
file mkdir $report_dir
set file $report_dir/clocks_$corner.rpt
set out [open $file w]
puts $out "timer    [file tail [info nameofexecutable]], [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $out "layout   $layout"
puts $out "written  [clock format [file mtime $netlist] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $out "corner   $corner ([dict get $corner_conditions $corner]), [file tail [lindex [dict get $corner_libs $corner] 0]]"
puts $out "mode     [file tail $sdc_file], clocks propagated from their ports"
puts $out "drivers without parasitics: $unannotated"
puts $out ""
puts $out "registers: rise arrival in ns, skew as latest less earliest, clock slew in ps"
puts $out [format "%-8s %7s %8s %8s %8s %8s %10s %9s %9s" clock sinks earliest mean latest skew timer_skew \
  mean_slew max_slew]
puts $out [join $rows \n]
puts $out ""
puts $out "memories and lockup latches: rise arrival in ns (early, late, midpoint), clock slew in ps"
puts $out [format "%-8s %-9s %-52s %8s %8s %8s %7s" clock kind pin early late arrival slew]
puts $out [join $details \n]
puts $out ""
puts $out [format "limits   pix_clk insertion %.3f ns, skew %.3f ns" $insertion_limit $skew_limit]
if {[llength $failures]} {
  puts $out "result   FAIL: [join $failures {; }]"
} else {
  puts $out "result   PASS"
}
close $out

set text [open $file]
puts [read $text]
close $text
if {[llength $failures]} {
  exit 1
}
