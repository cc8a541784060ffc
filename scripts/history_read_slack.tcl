# Register-file read slack at SS

set project [file dirname [file dirname [file normalize [info script]]]]
set prefix u_farrow/u_history/

proc finish {failures} {
  if {$failures} {
    puts "history_read_slack: FAIL"
    exit 1
  }
  puts "history_read_slack: PASS"
  exit 0
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    finish 1
  }
  return $::env($name)
}

set database [need CHECK_ODB]
set sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : "$project/constraints/pasilla_chz.sdc"}]
need FLOW_HOME
foreach path [list $database $sdc] {
  if {![file exists $path]} {
    puts "FAIL: $path does not exist"
    finish 1
  }
}

# Read the slow corner
source $project/scripts/corner_libraries.tcl
if {[catch {corner_libraries SS} libraries]} {
  puts "FAIL: $libraries"
  finish 1
}
foreach library $libraries {
  read_liberty $library
}
puts "history_read_slack: read [llength $libraries] SS libraries"
puts "history_read_slack: reading $database"
read_db $database
set block [ord::get_db_block]

# Decide whether the clock tree is built
# Before the tree, the clock port drives the registers and gates directly.
set clock_loads [[[$block findBTerm clk] getNet] getITerms]
set built 1
foreach iterm $clock_loads {
  if {![regexp {^(BUF|INV|CLKBUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
    set built 0
  }
}
set ::clock_tree_built $built
set ::SIGNOFF_MODE func
puts "history_read_slack: clock tree [expr {$built ? "built, clocks propagated" : "not built, clocks ideal"}]"

# Apply the functional constraints
puts "history_read_slack: reading $sdc in mode func"
read_sdc $sdc

# Estimate or read the parasitics
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  puts "history_read_slack: reading $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  puts "history_read_slack: parasitics estimated from placement"
}

# Find the read-select and read-data registers
# Each byte slice has its own copy of the three ports' 48-bit one-hot word
# selects.
set address_pins [get_pins -quiet ${prefix}u_select*/select*/CLK]
set data_pins [get_pins -quiet ${prefix}read_data*/D]
puts "history_read_slack: [llength $address_pins] read-select and [llength $data_pins] read-data registers"
if {[llength $address_pins] != 576 || [llength $data_pins] != 96} {
  puts "FAIL: expected 576 read-select and 96 read-data registers"
  finish 1
}

# Time each read-data register from the read selects
set worst {}
set worst_path {}
set unreached 0
foreach pin $data_pins {
  set paths [find_timing_paths -from $address_pins -to $pin -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    incr unreached
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    puts "FAIL: cannot read the slack at [get_full_name $pin] ($slack)"
    finish 1
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_path $pin
  }
}
set failures 0
if {$unreached} {
  puts "FAIL: $unreached read-data registers have no timed path from a read select"
  incr failures
}
if {$worst eq ""} {
  puts "FAIL: no path from the read-select to the read-data registers"
  finish 1
}
report_checks -from $address_pins -to $worst_path -path_delay max -fields {slew cap fanout} -digits 1
puts [format "history_read_slack: figure: worst setup slack %.1f ps over %d read-data registers at SS; limit: not negative" $worst [expr {[llength $data_pins] - $unreached}]]
if {$worst < 0} {
  puts [format "FAIL: the one-cycle read misses by %.1f ps" [expr {-$worst}]]
  incr failures
}
finish $failures
