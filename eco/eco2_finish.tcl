# functional ECO, finishing: the routed nets' wiring goes into the placed database of eco/eco2.tcl, which keeps
# the starting layout's port order and every kept net's wiring; the ECO's DEF is written from it, and make
# compares that DEF with the spliced one (scripts/def_splice.py) byte for byte. Then the database,
# netlist and parasitics, with the antenna check and timing
source flow/settings.tcl
source flow/lp/settings.tcl
source flow/clocks.tcl
source eco/eco_spef.tcl

set eco [env_or ECO_NAME eco2]
set reports $build_dir/reports

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $build_dir/${eco}_placed.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# each routed net's entry as DEF gives it: '+ ROUTED' or 'NEW' starts a path on a layer, '( x y )'
# adds a point, '*' repeats the last coordinate, a via name adds that via at the last point and
# 'RECT ( dx0 dy0 dx1 dy1 )' a patch around it
proc encode_net {net text} {
  set routing [lindex [split [string map {"+ ROUTED" \x01} $text] \x01] 1]
  set routing [string trimright [string trim $routing] ";"]
  set encoder [odb::dbWireEncoder]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    error "eco: net [$net getName] has wiring before its routes are read"
  }
  $encoder begin [odb::dbWire_create $net]
  foreach path [split [string map {" NEW " \x01} " $routing "] \x01] {
    set tokens [regexp -all -inline {\S+} $path]
    if {[llength $tokens] == 0} {
      continue
    }
    set layer [$::tech findLayer [lindex $tokens 0]]
    if {$layer eq "NULL"} {
      error "eco: net [$net getName]: no layer [lindex $tokens 0]"
    }
    $encoder newPath $layer ROUTED
    set x {}
    set y {}
    set i 1
    while {$i < [llength $tokens]} {
      set token [lindex $tokens $i]
      if {$token eq "("} {
        lassign [lrange $tokens [expr {$i + 1}] [expr {$i + 3}]] px py close
        if {$close ne ")"} {
          error "eco: net [$net getName]: a point with other than two values in '$path'"
        }
        if {$px ne "*"} {
          set x $px
        }
        if {$py ne "*"} {
          set y $py
        }
        $encoder addPoint $x $y
        incr i 4
      } elseif {$token eq "RECT"} {
        lassign [lrange $tokens [expr {$i + 1}] [expr {$i + 6}]] open dx0 dy0 dx1 dy1 close
        if {$open ne "(" || $close ne ")"} {
          error "eco: net [$net getName]: an unreadable patch in '$path'"
        }
        $encoder addRect $dx0 $dy0 $dx1 $dy1
        incr i 7
      } else {
        set via [$::tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$::block findVia $token]
          if {$via eq "NULL"} {
            error "eco: net [$net getName]: no via or keyword $token"
          }
          $encoder addVia $via
        }
        incr i
      }
    }
  }
  $encoder end
}

set entries [open $build_dir/${eco}_routed_entries.def]
set text {}
set encoded 0
while {[gets $entries line] >= 0} {
  append text $line " "
  if {[string match {*;} [string trimright $line]]} {
    set name [lindex [regexp -inline {^\s*- (\S+)} $text] 1]
    set net ""
    foreach candidate [list $name [string map {\\[ [ \\] ]} $name]] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} {
        break
      }
    }
    if {$net eq "NULL"} {
      error "eco: no net $name in the placed database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[string first "+ ROUTED" $text] >= 0} {
      encode_net $net $text
      incr encoded
    }
    set text {}
  }
}
close $entries
puts "eco: $encoded routed nets' wiring read into the placed database"
write_def $build_dir/$eco.def
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers

set antenna_violations [check_antennas -report_file $reports/9_${eco}_antennas.rpt]
puts "eco: $antenna_violations antenna violations"

write_db $build_dir/$eco.odb
write_verilog -remove_cells $fill_cells $build_dir/$eco.v
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/$eco.spef
# timed as sign-off times it
read_scaled_spef $build_dir/$eco.spef {slow 1.12 fast 0.88} $build_dir/$eco
report_corner_slacks $reports/9_$eco.rpt
report_worst_slack -max >> $reports/9_$eco.rpt
report_tns -max >> $reports/9_$eco.rpt
report_worst_slack -min >> $reports/9_$eco.rpt
report_tns -min >> $reports/9_$eco.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/9_$eco.rpt
puts [format "eco: extracted, setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
