source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef [concat $macro_lefs [env_or PICTURE_EXTRA_LEFS {}]] {
  read_lef $lef
}
read_def [env_or PICTURE_DEF $build_dir/4_place.def]

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# units in colours over plain cells, no routing layers, so that the regions read at a glance; the
# routed picture shows the wiring and the supply grid instead
set routed [env_or PICTURE_ROUTED 0]
gui::set_display_controls "Layers/*" visible [expr {$routed ? true : false}]
gui::set_display_controls "Instances/StdCells/*" visible [expr {[env_or PICTURE_MARK {}] ne ""}]
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
set group 0
if {$routed || ![env_or PICTURE_UNITS 1]} {
  set picture_units {}
}
foreach unit $picture_units {
  foreach pattern $unit {
    select -type Inst -name $pattern -highlight $group
  }
  incr group
}
# cells named in a file, one a line (an ECO's added cells), are marked in a colour of their own
set mark_file [env_or PICTURE_MARK {}]
if {$mark_file ne ""} {
  set marks [open $mark_file]
  set marked 0
  while {[gets $marks name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "picture: no cell $name to mark"
    }
    select -type Inst -name $name -highlight $group
    # a cell is a few pixels wide at this scale, so a label of fixed size marks it
    set box [$inst getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -anchor center -color red -size 12 x
    incr marked
  }
  close $marks
  puts "picture: $marked cells marked"
  incr group
}
# nets named in a file (an ECO's routed nets) are drawn with their wiring in the next colour
set net_file [env_or PICTURE_MARK_NETS {}]
if {$net_file ne ""} {
  set marks [open $net_file]
  set marked 0
  while {[gets $marks name] >= 0} {
    if {[$block findNet $name] eq "NULL"} {
      error "picture: no net $name to mark"
    }
    select -type Net -name $name -highlight $group
    incr marked
  }
  close $marks
  puts "picture: $marked nets marked"
}
save_image -area $area -width [env_or PICTURE_WIDTH $picture_width] [env_or PICTURE_PNG $build_dir/slc_placed.png]
