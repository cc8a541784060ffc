# Cell counts of the final database, for the integration notes

# Prints the instances by kind (register files, taps, decap, fill, scan
# flops, clock-tree and hold buffers, other standard cells) with their area:
#   CELL_COUNT_ODB=build/flow/results/asap7/pasilla_chz/eco2/6_final.odb \
#   openroad -no_init -no_splash -exit scripts/cell_counts.tcl
read_db $::env(CELL_COUNT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort each instance into one kind by its master and name
proc kind {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    fakeregfile_* { return "register files" }
    TAPCELL* { return "taps" }
    DECAP* { return "decap" }
    FILLER* { return "fill" }
    SDF* { return "scan flops" }
    ICG* { return "clock gates" }
  }
  if {[string match clkbuf* $name] || [string match eco_clkbuf* $name]} {
    return "clock-tree buffers"
  }
  if {[string match hold* $name]} {
    return "hold buffers"
  }
  return "other standard cells"
}

set counts [dict create]
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind $inst]
  dict incr counts $kind
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
}
set total 0
dict for {kind count} $counts {
  puts [format "cell_counts: %-22s %7d cells %10.1f um^2" $kind $count [dict get $areas $kind]]
  incr total $count
}
puts "cell_counts: $total instances in all"
