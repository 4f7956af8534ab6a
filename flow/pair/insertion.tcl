source flow/settings.tcl

# one corner in each session, as the block's views are written
set corner [env_or INSERTION_CORNER slow]
set out_dir [env_or INSERTION_DIR build/slc_pair/insertion]
set corner_libs [dict create \
  slow $slow_libs \
  typ [string map {slow_1p08V_125C typ_1p20V_25C} $slow_libs] \
  fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
  error "no corner $corner: name slow, typ or fast"
}

# the routed block that the views are written from, with its parasitics or a scaled copy of them
set layout [env_or INSERTION_LAYOUT $build_dir/eco1.odb]
set source [env_or INSERTION_SOURCE $build_dir/eco1.spef]
set parasitics [env_or INSERTION_PARASITICS $source]
foreach file [list $layout $source $parasitics] {
  if {![file exists $file]} {
    error "$file is missing"
  }
}
if {[file mtime $source] < [file mtime $layout]} {
  error "$source is older than $layout"
}
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $layout
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $parasitics

proc midpoint {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rise arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# the clock port's driving cell stands where a top's own buffer drives the pin, so its delay to the
# first cells inside is the top's, and only what follows them is the block's
set times {}
foreach clock {pix_clk apb_clk} {
  set entries {}
  foreach pin [get_pins -of_objects [get_nets $clock] -filter "direction == input"] {
    if {![string match *antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend entries [midpoint $pin $clock]
    }
  }
  if {![llength $entries]} {
    error "no cell on the clock net $clock"
  }
  set entry [expr {[tcl::mathop::+ {*}$entries] / [llength $entries]}]
  set mean [mean_clock_arrival $clock]
  lappend times $clock [format %.3f [expr {$mean - $entry}]]
  puts [format "insertion %s %s: registers at %.3f ns on average, first cells at %.3f ns" $corner $clock $mean $entry]
}

file mkdir $out_dir
set out [open $out_dir/$corner.sdc w]
puts $out "# $layout with $source, written [clock format [file mtime $layout] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $out "dict set block_insertion $corner {$times}"
close $out
