source flow/settings.tcl

set corner [env_or VIEW_CORNER slow]
set view_dir [env_or VIEW_DIR build/views]/$corner
set view_limit [env_or VIEW_LIMIT 0.160]

# ports whose worst paths no model can follow: the scan enables reach reset muxes and clock gates
# that the modes hold by case analysis, and the resets' bound ignores clock latency, while the
# model's recovery arcs count the block's own tree; they are listed but not judged
set unjudged {scan_en_w scan_mode_w pix_rst_n apb_rst_n}

# the model alone in a top of the same ports, under the constraints that the block was timed with
read_liberty $build_dir/${design}_$corner.lib
read_verilog $view_dir/${design}_view.v
link_design ${design}_view
set ::clock_tree_built 0
read_sdc $view_dir/constraints/[file tail $sdc_file]
set_propagated_clock [all_clocks]

set block_slack {}
set in [open $view_dir/${design}_$corner.ports]
foreach line [split [string trim [read $in]] \n] {
  lassign $line name delay slack
  dict set block_slack $name,$delay $slack
}
close $in

# each port's worst slack in the model against the block's own
set out [open $view_dir/${design}_$corner.compare w]
puts $out [format "%-22s %-5s %9s %9s %9s" port check block model difference]
set worst 0.0
set worst_port ""
set missing {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay -through $port -group_path_count 1]
    set model [expr {[llength $path] > 0 ? [get_property [lindex $path 0] slack] : ""}]
    if {![dict exists $block_slack $name,$delay]} {
      if {$model ne ""} {
        lappend missing "$name $delay (model only)"
      }
      continue
    }
    set block [dict get $block_slack $name,$delay]
    if {$model eq ""} {
      lappend missing "$name $delay (block only)"
      continue
    }
    set difference [expr {$model - $block}]
    set judged [expr {$name ni $unjudged}]
    if {$judged && abs($difference) > $worst} {
      set worst [expr {abs($difference)}]
      set worst_port "$name $delay"
    }
    puts $out [format "%-22s %-5s %9.4f %9.4f %9.4f%s" $name $delay $block $model $difference \
      [expr {$judged ? "" : "  not judged"}]]
  }
}
close $out
puts [format "views: %s model against the block, largest difference %.3f ns (%s), %d checks on one side only" \
  $corner $worst $worst_port [llength $missing]]
foreach item $missing {
  puts "  $item"
}
if {$worst > $view_limit || [llength $missing] > 0} {
  error "views: the $corner model is more than $view_limit ns from the block or lacks a check"
}
