source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/2_scan.odb

# supplies of every instance, the memories' array supply on VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on Metal1 and TopMetal1 straps that are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# memories: Metal5 straps across their upright Metal4 supply pins, joined to the TopMetal1 straps
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid memories -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid memories -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid memories -layers [list $macro_strap_layer $top_strap_layer]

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

write_db $build_dir/3_pdn.odb
write_def $build_dir/3_pdn.def
