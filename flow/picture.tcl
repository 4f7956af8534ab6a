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
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Instances/Names" visible false
set group 0
if {$routed} {
  set picture_units {}
}
foreach unit $picture_units {
  foreach pattern $unit {
    select -type Inst -name $pattern -highlight $group
  }
  incr group
}
save_image -area $area -width $picture_width [env_or PICTURE_PNG $build_dir/slc_placed.png]
