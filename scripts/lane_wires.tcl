# wire length of each column lane's nets on a placed database: half-perimeter of the pins' box, the
# lane's own nets and the longest of them
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set count {}
set total {}
set longest {}
set lanes {}
foreach net [$block getNets] {
  if {![regexp {g_lane\\?\[([0-9])\\?\]} [$net getName] -> lane]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
  dict incr count $lane
  dict set total $lane [expr {([dict exists $total $lane] ? [dict get $total $lane] : 0) + $length}]
  if {![dict exists $longest $lane] || $length > [dict get $longest $lane]} {
    dict set longest $lane $length
  }
}
puts [format "%-5s %6s %12s %10s %10s" lane nets "total mm" "mean um" "longest um"]
foreach lane [lsort [dict keys $count]] {
  puts [format "%-5s %6d %12.1f %10.1f %10.1f" $lane [dict get $count $lane] [expr {[dict get $total $lane] / 1000}] \
    [expr {[dict get $total $lane] / [dict get $count $lane]}] [dict get $longest $lane]]
}
