# Cut resistances for extraction

# The tech LEF gives the cut layers no resistance, so OpenRCX extracts every
# via at 0 ohm. The platform's setRC.tcl holds a resistance per cut for V1
# to V8 (in kilohm, for the estimate); set_cut_resistance reads it from there
# and gives each cut layer in the database that value in ohm before an
# extraction. Design review row 29: without them, the final report read
# setup 8.1 ps better than sign-off on tw-220.
proc set_cut_resistance {} {
  set setrc $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set stream [open $setrc]
  set text [read $stream]
  close $stream
  set tech [ord::get_db_tech]
  set count 0
  foreach {match layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
      error "set_cut_resistance: $layer in $setrc is no cut layer of the technology"
    }
    $cut setResistance [expr {$kohm * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "set_cut_resistance: no via resistance in $setrc"
  }
  puts "set_cut_resistance: $count cut layers from $setrc"
}
