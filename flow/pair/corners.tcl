# the constraints place the port budgets' virtual clocks at one corner's clock arrival, so each corner
# is a mode of its own with its own reading of them, timed by a scene of that corner's libraries
proc define_corner_scenes {} {
  foreach corner {slow fast} {
    set_mode $corner
    define_scene $corner -mode $corner -liberty [set ::${corner}_libs]
  }
}

proc read_corner_constraints {sdc} {
  foreach corner {slow fast} {
    set_mode $corner
    set ::pair_corner $corner
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}
