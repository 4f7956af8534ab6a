# words
foreach word $argv {
  if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: expected key=value, got '$word'"
  }
  set option($key) $value
}
foreach key {top rank list sdc out threads} {
  if {![info exists option($key)]} {
    error "synth.tcl: $key= is missing"
  }
}
set top $option(top)
set out $option(out)
file mkdir $out

set_thread_count $option(threads)

# slow corner, standard cells first for the units
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# hardened blocks of a top, by their slow views
if {[info exists option(libs)]} {
  foreach lib [split $option(libs) ,] {
    read_liberty $lib
  }
}

# wires from the technology, not from the library's wire load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
if {[info exists option(lefs)]} {
  foreach lef [split $option(lefs) ,] {
    read_lef $lef
  }
}

# cells left to layout
set_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold}

# delay cells only serve hold repair, which synthesis does not do
set_dont_use {sg13g2_dlygate4sd*}

# scan flops are swapped in after the floorplan, so none may serve as an enable flop here
set_dont_use {sg13g2_sdf*}

# ties
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as the text names them, for the register-by-register checks against the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units of the macro stay apart in the reports
# repeated units (the intakes and the column lanes) stay flat: a kept module that repeats is built once for
# all its places, and the lanes' select paths lost 2 ns at that border in trials
if {$top eq "slc"} {
  set_keep_hierarchy {slc_binning slc_stray_engine slc_sequencer slc_line_buffer slc_row_engine slc_scale
    slc_fit slc_correction slc_readback slc_apb slc_regs}
}

# sources from the file list, one path or +incdir+ a line
set sources {}
set includes {}
set list [open $option(list)]
foreach line [split [read $list] \n] {
  regsub {(#|//).*$} $line {} line
  foreach word $line {
    if {[regexp {^\+incdir\+(.*)$} $word -> folder]} {
      lappend includes -include $folder
    } else {
      lappend sources $word
    }
  }
}
close $list
# the rank is the block's parameter, so a top over hardened blocks takes none
set parameters [list -parameter RANK=$option(rank)]
if {[info exists option(libs)]} {
  set parameters {}
}
read_rtl -top $top {*}$parameters {*}$includes {*}$sources

# the constraints may source the sign-off helper
read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -stages $out/stages

write_netlist -flat -paths $out/$top.v

# reports
report_results > $out/$top.results.txt
report_checks -path_count 20 -digits 3 > $out/$top.timing.txt
foreach clock [get_clocks *] {
  set name [get_name $clock]
  report_checks -path_count 5 -digits 3 -to [all_registers -clock $name -data_pins] > $out/$top.timing.$name.txt
}
report_checks -path_count 5 -digits 3 -to [all_outputs] > $out/$top.timing.outputs.txt
report_estimate -path_count 4 > $out/$top.estimate.txt
report_cell_usage > $out/$top.cell_usage.txt
report_check_types > $out/$top.electrical.txt

# cells by kept unit, and flops by instance from the register names
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set path [split $name /]
  if {[llength $path] == 1} {
    set unit (top)
  } else {
    set unit [join [lrange $path 0 end-1] /]
  }
  set kind [get_property $cell ref_name]
  set units($unit) 1
  foreach field {cells flops latches macros area} {
    if {![info exists count($unit,$field)]} {
      set count($unit,$field) 0
    }
  }
  if {[string match RM_* $kind]} {
    incr count($unit,macros)
    continue
  }
  incr count($unit,cells)
  set count($unit,area) [expr {$count($unit,area) + [get_property $cell area]}]
  if {[regexp {^sg13g2_dl[hl]} $kind]} {
    incr count($unit,latches)
  }
  if {![regexp {^sg13g2_s?df} $kind]} {
    continue
  }
  incr count($unit,flops)
  set owner (top)
  regexp {^(.*(?:^|\.)u_\w+(?:\[\d+\])?)\.} [string map {/ .} $name] -> owner
  if {![info exists flops($owner)]} {
    set flops($owner) 0
  }
  incr flops($owner)
}

set table [open $out/$top.units.txt w]
puts $table [format "%-34s %8s %8s %8s %7s %12s" unit cells flops latches macros area_um2]
foreach field {cells flops latches macros area} {
  set total($field) 0
}
foreach unit [lsort [array names units]] {
  puts $table [format "%-34s %8d %8d %8d %7d %12.1f" $unit $count($unit,cells) $count($unit,flops) \
    $count($unit,latches) $count($unit,macros) $count($unit,area)]
  foreach field {cells flops latches macros area} {
    set total($field) [expr {$total($field) + $count($unit,$field)}]
  }
}
puts $table [format "%-34s %8d %8d %8d %7d %12.1f" total $total(cells) $total(flops) \
  $total(latches) $total(macros) $total(area)]

puts $table ""
puts $table [format "%-34s %8s" instance flops]
foreach owner [lsort [array names flops]] {
  puts $table [format "%-34s %8d" $owner $flops($owner)]
}
close $table
