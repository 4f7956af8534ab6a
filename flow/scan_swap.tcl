source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# each flop becomes its mux-D scan twin under the same name; SCD and SCE stay open until the chains
# are stitched after the first placement, so that placement sees only the functional nets
set swapped 0
dict for {plain scan} $scan_pairs {
  set scan_master [$db findMaster $scan]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    $inst rename ${name}_plain
    set twin [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    incr swapped
  }
}
puts "scan: $swapped flops swapped"

set left {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    lappend left [$inst getName]
  }
}
if {[llength $left] > 0} {
  error "flops without a scan twin: [lrange $left 0 9]"
}

write_db $build_dir/2_scan.odb
write_def $build_dir/2_scan.def
