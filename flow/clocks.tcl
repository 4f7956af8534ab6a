# latency of a clock pin at one corner, midway between early and late
proc pin_clock_arrival {pin clock corner} {
  set head "($clock ^) r "
  with_output_to_variable report [list report_arrival -scene $corner -digits 4 $pin]
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# insertion and spread of each tree at each corner, over the registers that the port budgets count
# from, and the latency at each memory's clock pin beside them; the memories are tapped early on
# purpose, so they stay out of the spread
proc report_clock_trees {file} {
  set out [open $file w]
  puts $out [format "%-8s %-6s %8s %9s %9s %9s %9s" clock corner sinks earliest mean latest spread]
  set memories [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  foreach clock {pix_clk apb_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times {}
      dict for {pin time} $pins {
        if {![string match */A_CLK [get_full_name $pin]]} {
          lappend times $time
        }
      }
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $out [format "%-8s %-6s %8d %9.3f %9.3f %9.3f %9.3f" $clock $corner [llength $times] \
        $earliest $mean $latest [expr {$latest - $earliest}]]
      foreach memory $memories {
        set arrival [pin_clock_arrival [get_pins -of_objects $memory -filter "lib_pin_name == A_CLK"] $clock $corner]
        if {$arrival ne ""} {
          puts $out [format "  %-44s %-6s %9.3f" [get_full_name $memory] $corner $arrival]
        }
      }
    }
  }
  close $out
}

# worst setup and hold at each corner
proc report_corner_slacks {file} {
  set out [open $file w]
  puts $out [format "%-6s %9s %9s" corner setup hold]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    set slack {}
    foreach delay {max min} {
      with_output_to_variable report \
        [list report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format slack_only]
      set values [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $report]
      lappend slack [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
    }
    puts $out [format "%-6s %9s %9s" $corner {*}$slack]
  }
  close $out
}

# setup slack at the enable of every clock gate at one corner, since a gate takes its clock earlier
# than the registers behind it do
proc report_gate_enables {file corner} {
  set out [open $file w]
  puts $out [format "%-52s %9s" enable setup]
  foreach master $::clock_gate_masters {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "lib_pin_name == GATE"] {
      with_output_to_variable report [list report_checks -to $pin -path_delay max -scenes $corner -format slack_only]
      set values [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $report]
      puts $out [format "%-52s %9s" [get_full_name $pin] [expr {[llength $values] ? [lindex $values 0] : "none"}]]
    }
  }
  close $out
}
