# SLVT share

set limit 32.0

proc finish {failures} {
  if {$failures} {
    puts "slvt_share: FAIL"
    exit 1
  }
  puts "slvt_share: PASS"
  exit 0
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: CHECK_ODB does not name a database"
  finish 1
}
puts "slvt_share: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "slvt_share: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Count the standard cells by flavour
# Taps, fill and decap are left out because they switch nothing.
set flavours [dict create]
set counted 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [regexp {^(TAPCELL|FILLER|FILL|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
    puts "FAIL: cannot tell the flavour of $name"
    finish 1
  }
  dict incr flavours $flavour
  incr counted
  if {$flavour eq "SL"} {
    incr slvt
  }
}
dict for {flavour count} $flavours {
  puts [format "slvt_share: %-2s %6d cells" $flavour $count]
}
if {$counted == 0} {
  puts "FAIL: no standard cells"
  finish 1
}

# Report the share
set share [expr {100.0 * $slvt / $counted}]
puts [format "slvt_share: figure: %.2f%% (%d of %d standard cells are SLVT); limit: at most %.0f%%" $share $slvt $counted $limit]
if {$share > $limit} {
  puts [format "FAIL: SLVT is %.2f%% of the standard cells" $share]
  finish 1
}
finish 0
