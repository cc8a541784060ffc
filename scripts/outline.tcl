# Utilization and outline

set utilization_limit 70.0
set aspect_target 2.0
set aspect_tolerance 2.0

proc finish {failures} {
  if {$failures} {
    puts "outline: FAIL"
    exit 1
  }
  puts "outline: PASS"
  exit 0
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: CHECK_ODB does not name a database"
  finish 1
}
puts "outline: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "outline: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
set failures 0

# Measure the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
if {$width <= 0 || $height <= 0} {
  puts "FAIL: the die area is empty"
  finish 1
}
set aspect [expr {$width / $height}]
set deviation [expr {100.0 * abs($aspect / $aspect_target - 1.0)}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" $width $height [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "outline: figure: aspect %.3f (east-west over north-south), %.2f%% off 2:1; limit: within %.0f%%, long side east-west" $aspect $deviation $aspect_tolerance]
if {$height > $width} {
  puts "FAIL: the long side runs north-south"
  incr failures
}
if {$deviation > $aspect_tolerance} {
  puts [format "FAIL: the aspect is %.3f, more than %.0f%% off 2:1" $aspect $aspect_tolerance]
  incr failures
}

# Measure the utilization
# Cells and taps by their masters, macros by their placed boxes, over the core.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER" && ![regexp {^(FILLER|FILL|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0 || $cells == 0} {
  puts "FAIL: no core area or no cells"
  finish 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "outline: %.1f um^2 of cells and taps, %.1f um^2 of macros, %.1f um^2 of core" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
puts [format "outline: figure: utilization %.1f%%; limit: at most %.0f%% placed, 54%% is the starting target" $utilization $utilization_limit]
if {$utilization > $utilization_limit} {
  puts [format "FAIL: utilization %.1f%% is above %.0f%%" $utilization $utilization_limit]
  incr failures
}
finish $failures
