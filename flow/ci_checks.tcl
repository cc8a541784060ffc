# Placement checks for CI

source $::env(SCRIPTS_DIR)/util.tcl
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Read the placed design with both corners
puts "check: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set block [ord::get_db_block]

# Read the committed constraints
# OpenSTA only warns about a name that matches nothing, so the warnings are
# captured and each one fails the check.
puts "check: reading $::env(FLOW_SDC)"
utl::teeStringBegin
set read_failed [catch {read_sdc $::env(FLOW_SDC)} message]
set sdc_log [utl::teeStringEnd]
if {$read_failed} {
  fail "read_sdc: $message"
}
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|no valid objects} $line]} {
    fail "constraint matches nothing: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Check that every endpoint is constrained
puts "check: check_setup"
if {![check_setup -verbose]} {
  fail "check_setup found unconstrained or unclocked paths"
}

# Check macro legality
puts "check: macros"
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is turned [$inst getOrient]; only R0 and MY keep its M4 pins along M4"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    fail "$name is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros"
if {[llength $macros] == 0} {
  fail "no macros found"
}

# Check that every supply pin is connected
puts "check: supply pins"
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not connected"
}

# Check the grid of each supply net
# M8 and M9 carry no resistance in the platform, which stops the grid check,
# so they get the values of the extraction rules here. Before detailed
# placement the cells are off their rows, so only the grid, macros and taps
# are checked then.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set grid_options [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  puts "check: check_power_grid -net $net $grid_options"
  if {[catch {check_power_grid -net $net {*}$grid_options} result] || $result == 0} {
    fail "check_power_grid -net $net: $result"
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: placement checks passed"
