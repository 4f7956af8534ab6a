source flow/pair/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# the top's grid: rails and TopMetal1 straps in the bands, and the chip's TopMetal2 straps over
# everything, which are the supply pins; the grid leaves the blocks' area to their own TopMetal1
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $band_strap_width -pitch $band_strap_pitch -offset $band_strap_offset
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers [list TopMetal1 $top_strap_layer]

# blocks: their TopMetal1 supply straps joined to the TopMetal2 straps where they cross
define_pdn_grid -name blocks -macro -cells [list $block_master] -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid blocks -layers [list TopMetal1 $top_strap_layer]

pdngen

# every supply pin on its net
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open] > 0} {
  error "supply pins left open: [lrange $open 0 9]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/2_pdn.odb
write_def $build_dir/2_pdn.def
