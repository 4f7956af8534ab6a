source flow/settings.tcl

# mode and corner of this session
set mode [env_or FLAT_MODE func]
set corner [env_or FLAT_CORNER slow]
set flat_dir [env_or FLAT_REPORT_DIR build/flat]
file mkdir $flat_dir
set signoff_dir [env_or FLAT_SIGNOFF_DIR build/signoff]
set pair_name [env_or FLAT_PAIR slc_pair]
set pair_dir [env_or FLAT_PAIR_DIR build/$pair_name]
set block_signoff [env_or FLAT_BLOCK_SIGNOFF slc_eco1]
set block_layout [env_or FLAT_BLOCK_LAYOUT eco1]
set corner_libs [dict create slow $slow_libs fast $fast_libs]
set corner_conditions {slow "1.08 V, 125 C" fast "1.32 V, -40 C"}
if {![dict exists $corner_libs $corner]} {
  error "no corner $corner: name slow or fast"
}
set constraints_dir [env_or FLAT_CONSTRAINTS constraints]
set pair_sdc $constraints_dir/${pair_name}_$mode.sdc
if {![file exists $pair_sdc]} {
  error "no mode $mode: $pair_sdc is missing"
}

# each level's netlist and parasitics, the first whose netlist exists and is not older than the
# flow's next one; a netlist of the flow's without its parasitics fails, rather than falling back to
# an older layout, while sign-off's copy is passed over until its run has written both
proc pick_layout {level candidates} {
  foreach {netlist parasitics label} $candidates {next_netlist - next_label} [lrange $candidates 3 end] {
    if {![file exists $netlist] || ([string match sign-off* $label] && ![file exists $parasitics])} {
      continue
    }
    if {$next_netlist ne "" && ![string match stand-in* $next_label] && [file exists $next_netlist] &&
        [file mtime $next_netlist] > [file mtime $netlist]} {
      continue
    }
    if {$parasitics ne "" && ![file exists $parasitics]} {
      error "$level: $netlist has no parasitics in $parasitics"
    }
    if {$parasitics ne "" && [file mtime $parasitics] < [file mtime $netlist]} {
      error "$level: $parasitics is older than $netlist"
    }
    return [list $netlist $parasitics $label]
  }
  error "$level: no netlist, tried [join [lmap {netlist parasitics label} $candidates {set netlist}] {, }]"
}

# sign-off names its corners after the Liberty views, such as slow_1p08V_125C
proc signoff_parasitics {folder corner} {
  lindex [lsort [glob -nocomplain $folder/parasitics/${corner}_*.spef]] 0
}
lassign [pick_layout macro [list \
  $signoff_dir/$block_signoff/layout/final.v [signoff_parasitics $signoff_dir/$block_signoff $corner] "sign-off extraction of $block_signoff" \
  $build_dir/$block_layout.v $build_dir/$block_layout.spef "routed, the ECO's layout, the flow's extraction" \
  $flat_dir/slc_cts.v $flat_dir/slc_cts.spef "stand-in: the tree stage's database, wires estimated from the placement"]] \
  macro_netlist macro_parasitics macro_label
lassign [pick_layout pair [list \
  $signoff_dir/$pair_name/layout/final.v [signoff_parasitics $signoff_dir/$pair_name $corner] "sign-off extraction" \
  $pair_dir/final.v $pair_dir/final.spef "routed, the flow's extraction" \
  $flat_dir/slc_pair_standin.v "" "stand-in: the RTL's structure linked to the macro's netlist, abutted links without wires"]] \
  pair_netlist pair_parasitics pair_label

set inputs [lsearch -all -inline -not [list $macro_netlist $macro_parasitics $pair_netlist $pair_parasitics] {}]
set input_times [lmap file $inputs {file mtime $file}]

# the flows extract at the rules' nominal capacitance, which sign-off scales to its RC corner, so
# their files are read through a copy scaled alike; sign-off's own files are read as they are
set capacitance [dict get [env_or RC_CAPACITANCE {}] $corner]
proc scaled {file level capacitance} {
  global flat_dir corner
  set copy $flat_dir/${level}_$corner.spef
  exec sed "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $capacitance PF/" $file > $copy
  if {[catch {exec head -n 40 $copy | grep -q "^\\*C_UNIT $capacitance PF\$"}]} {
    error "$file: no capacitance unit of 1 PF to scale"
  }
  return $copy
}
set macro_spef $macro_parasitics
if {[string match routed* $macro_label]} {
  set macro_spef [scaled $macro_parasitics macro $capacitance]
  append macro_label ", capacitance times $capacitance"
}
set pair_spef $pair_parasitics
if {[string match routed* $pair_label]} {
  set pair_spef [scaled $pair_parasitics pair $capacitance]
  append pair_label ", capacitance times $capacitance"
}

# design, linked flat across both instances
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $macro_netlist
read_verilog $pair_netlist
link_design slc_pair

# parasitics, each instance's under its path, ahead of the constraints, whose reference registers
# are found from the clock arrivals
foreach instance {u_f0 u_f1} {
  read_spef -path $instance $macro_spef
}
if {$pair_spef ne ""} {
  read_spef $pair_spef
}

# constraints after the tree
# the pair's constraints leave the crossings between pix_clk and apb_clk to the instances, which flat
# timing opens up, so the macro's exceptions bound them here as they do in each instance
set ::clock_tree_built 1
read_sdc $pair_sdc
read_sdc $constraints_dir/slc_exceptions.sdc
set_propagated_clock [all_clocks]

# the ports' loads of the constraints count only once the top's parasitics are read again
if {$pair_spef ne ""} {
  read_spef $pair_spef
}
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
  error "parasitic annotation unread"
}

# the flows may rewrite a layout while it is read, which mixes two runs
foreach file $inputs time $input_times {
  if {![file exists $file] || [file mtime $file] != $time} {
    error "$file was rewritten while it was read"
  }
}

set failures {}
set paths [open $flat_dir/flat_${mode}_${corner}_paths.rpt w]

# the insertion that the pair's constraints add to the arrival at the blocks' clock pins for the
# virtual clocks of the port budgets, where the blocks are their views, against the registers' mean
# arrival here less the arrival at the first cells inside the pins; a difference moves every port
# budget of the pair flow and of sign-off by as much. the constraints take the flows' extraction,
# which the views are written from, and sign-off's own extraction of the block gives up to 0.042 ns
# more at the fast corner, hence the tolerance
source $constraints_dir/${pair_name}_insertion.sdc
set insertion_tolerance [env_or FLAT_INSERTION_TOLERANCE 0.05]
proc midpoint {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rise arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
set insertion_rows {}
foreach clock {pix_clk apb_clk} {
  set entries {}
  foreach instance {u_f0 u_f1} {
    foreach pin [get_pins -of_objects [get_nets $instance/$clock] -filter "direction == input"] {
      if {![string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend entries [midpoint $pin $clock]
      }
    }
  }
  if {![llength $entries]} {
    error "no cell inside the blocks on their clock nets $clock"
  }
  set measured [expr {[mean_clock_arrival $clock] - [tcl::mathop::+ {*}$entries] / [llength $entries]}]
  set given [dict get $block_insertion $corner $clock]
  set difference [expr {$measured - $given}]
  lappend insertion_rows [format "%-8s %9.3f %11.3f %10.3f" $clock $measured $given $difference]
  if {abs($difference) > $insertion_tolerance} {
    lappend failures [format "insertion %s: %.3f ns here, %.3f ns in the constraints" $clock $measured $given]
  }
}

# worst slack of each path group
set group_slacks {}
foreach delay {max min} {
  with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 1 -format slack_only -digits 3]
  puts $paths $text
  set found 0
  foreach line [split $text \n] {
    if {[regexp {^(\S.*\S)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
      dict set group_slacks $group $delay $slack
      incr found
    }
  }
  if {!$found} {
    lappend failures "no $delay slack by group"
  }
}

# one hop, its worst path: slack, ends, and the time that it spends in each instance
proc hop_path {delay arguments paths} {
  with_output_to_variable text [list report_checks -path_delay $delay {*}$arguments -format full -digits 3]
  puts $paths $text
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end] ||
      ![regexp {(-?[0-9]+\.[0-9]+)\s+slack} $text -> slack]} {
    return {}
  }
  set inside {u_f0 {} u_f1 {}}
  set previous 0
  foreach line [split [lindex [split [string map {"data arrival time" \x01} $text] \x01] 0] \n] {
    if {![regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+(.*)$} $line -> time description]} {
      continue
    }
    if {[regexp {^[\^v] ([^/ ]+)/} $description -> instance] && [dict exists $inside $instance]} {
      if {![llength [dict get $inside $instance]]} {
        dict set inside $instance [list $previous $time]
      }
      dict set inside $instance [list [lindex [dict get $inside $instance] 0] $time]
    }
    set previous $time
  }
  set spent {}
  foreach instance {u_f0 u_f1} {
    lassign [dict get $inside $instance] entry exit
    if {$entry eq ""} {
      lappend spent -
    } else {
      lappend spent [format %.3f [expr {$exit - $entry}]]
    }
  }
  return [list $slack $start $end {*}$spent]
}

# hops across the abutted edge, each with the mode that must time it
set request_west [get_ports {apbw_psel apbw_penable apbw_pwrite apbw_paddr* apbw_pwdata*}]
set request_east [get_ports {apbe_psel apbe_penable apbe_pwrite apbe_paddr* apbe_pwdata*}]
set return_east [get_ports {apbe_prdata* apbe_pready apbe_pslverr}]
set return_west [get_ports {apbw_prdata* apbw_pready apbw_pslverr}]
set hops [list \
  "frame sync in" func [list -from [get_ports fsync_w]] \
  "frame sync" func [list -through [get_pins u_f0/fsync_e]] \
  "frame sync out" func [list -to [get_ports fsync_e]] \
  "apb request, both feedthroughs" func [list -from $request_west -to $request_east] \
  "apb request into u_f1" func [list -from $request_west \
    -through [get_pins {u_f1/apbw_psel u_f1/apbw_penable u_f1/apbw_pwrite u_f1/apbw_paddr* u_f1/apbw_pwdata*}] \
    -to [all_registers -data_pins]] \
  "apb return, both feedthroughs" func [list -from $return_east -to $return_west] \
  "apb return from u_f1" func [list -from [all_registers -clock apb_clk -clock_pins] \
    -through [get_pins {u_f1/apbw_prdata* u_f1/apbw_pready u_f1/apbw_pslverr}] -to $return_west]]
foreach chain {0 1 2 3 4 5 6 7} {
  lappend hops "scan chain $chain" shift [list -through [get_pins "u_f0/scan_out_e\[$chain\]"]]
}

# the output stream of each instance into the top's cells in its notch, which its out_* pins drive,
# antenna diodes aside
set notch_cells 0
foreach instance {u_f0 u_f1} prefix {f0 f1} {
  set loads {}
  foreach net [get_nets -of_objects [get_pins $instance/out_*]] {
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {![string match $instance/* [get_full_name $pin]] &&
          ![string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend loads $pin
      }
    }
  }
  if {![llength $loads]} {
    lappend failures "$instance: no cell on its out_* pins"
    continue
  }
  incr notch_cells [llength [get_cells -of_objects $loads]]
  lappend hops "stream out of $instance, notch cells" func [list -through [get_pins $instance/out_*] -through $loads \
    -to [get_ports ${prefix}_out_*]]
}

set rows {}
foreach {hop needed arguments} $hops {
  foreach delay {max min} check {setup hold} {
    set found [hop_path $delay $arguments $paths]
    if {![llength $found]} {
      if {$mode eq $needed} {
        lappend failures "$hop: no $check path"
      }
      lappend rows [format "%-32s %-5s %8s" $hop $check "no path"]
      continue
    }
    lassign $found slack start end in_west in_east
    if {$slack < 0} {
      lappend failures "$hop: $check slack $slack"
    }
    if {[string match "scan chain*" $hop] && ![string match u_f0/u_lockup* $start]} {
      lappend failures "$hop: starts at $start, not at a lockup latch"
    }
    lappend rows [format "%-32s %-5s %8.3f %6s %6s  %s -> %s" $hop $check $slack $in_west $in_east $start $end]
  }
}
close $paths

# table
set file $flat_dir/flat_${mode}_${corner}.rpt
set out [open $file w]
puts $out "timer    [file tail [info nameofexecutable]], [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $out "pair     $pair_netlist[expr {$pair_parasitics eq "" ? ", no parasitics" : " with $pair_parasitics"}] ($pair_label)"
puts $out "         netlist written [clock format [file mtime $pair_netlist] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $out "macro    $macro_netlist with $macro_parasitics, read under u_f0 and u_f1 ($macro_label)"
puts $out "         netlist written [clock format [file mtime $macro_netlist] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $out "mode     $mode, $pair_sdc with the macro's crossing bounds"
puts $out "corner   $corner ([dict get $corner_conditions $corner]), [file tail [lindex [dict get $corner_libs $corner] 0]]"
puts $out "drivers without parasitics: $unannotated"
# without the top's parasitics, a net across an instance's edge has the far side's capacitance on its
# driver but not its resistance
puts $out "drivers on nets only partly annotated: $partial"
puts $out "cells on the blocks' out_* pins: $notch_cells"
puts $out ""
puts $out "blocks' clock insertion behind their clock pins, ns, within $insertion_tolerance"
puts $out [format "%-8s %9s %11s %10s" clock measured constraints difference]
puts $out [join $insertion_rows \n]
puts $out ""
puts $out "worst slack by path group, ns"
puts $out [format "%-16s %8s %8s" group setup hold]
dict for {group slacks} $group_slacks {
  set columns {}
  foreach delay {max min} check {setup hold} {
    if {![dict exists $slacks $delay]} {
      lappend columns -
      continue
    }
    set slack [dict get $slacks $delay]
    lappend columns [format %.3f $slack]
    if {$slack < 0} {
      lappend failures "$group: $check slack $slack"
    }
  }
  puts $out [format "%-16s %8s %8s" $group {*}$columns]
}
puts $out ""
puts $out "hops across the abutment and the frame-sync ports: worst slack and the time spent in each instance, ns"
puts $out [format "%-32s %-5s %8s %6s %6s  %s" hop check slack u_f0 u_f1 "startpoint -> endpoint"]
puts $out [join $rows \n]
puts $out ""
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
