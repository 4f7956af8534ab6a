# routed length of every signal and clock net with its driver and its loads, one net a line, from the layout given
# in LAYOUT_DB (a database) or LAYOUT_DEF with the technology and cell views
source flow/settings.tcl

if {[info exists ::env(LAYOUT_DB)]} {
  read_db $::env(LAYOUT_DB)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

set out [open $::env(NET_LENGTHS) w]
puts $out "net\ttype\tdriver\tlength_um\tfanout\tloads"
set unrouted 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK}} {
    continue
  }
  set driver ""
  set fanout 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    } else {
      incr fanout
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port:[$bterm getName]"
    } else {
      incr fanout
      lappend loads "port:[$bterm getName]"
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    set length 0
  } else {
    set length [expr {[$wire getLength] / $dbu}]
  }
  puts $out [format "%s\t%s\t%s\t%.2f\t%d\t%s" [$net getName] [string tolower $type] $driver $length $fanout [join $loads " "]]
}
close $out
puts "net lengths: [llength [$block getNets]] nets, $unrouted signal or clock nets without wires"
