# Static drop of the block grid

set project [file dirname [file dirname [file normalize [info script]]]]
set limit 2.1
set macro_milliwatts 3.0
set macro_masters {fakeregfile_32x46 fakeregfile_64x64}

proc finish {failures} {
  if {$failures} {
    puts "ir_drop: FAIL"
    exit 1
  }
  puts "ir_drop: PASS"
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
set sdc "$project/constraints/pasilla_chz.sdc"
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set work [expr {[info exists ::env(CHECK_WORK)] && $::env(CHECK_WORK) ne "" ? $::env(CHECK_WORK) : "$project/build/checks/ir_drop"}]
need FLOW_HOME
foreach path [concat $database $sdc $spef] {
  if {![file exists $path]} {
    puts "FAIL: $path does not exist"
    finish 1
  }
}
file mkdir $work

# Read the typical corner
source $project/scripts/corner_libraries.tcl
if {[catch {corner_libraries TT} libraries]} {
  puts "FAIL: $libraries"
  finish 1
}
foreach library $libraries {
  read_liberty $library
}
puts "ir_drop: read [llength $libraries] TT libraries"

# Take the supply from the Liberty headers
set supply {}
foreach library $libraries {
  set handle [open $library rb]
  if {[file extension $library] eq ".gz"} {
    zlib push gunzip $handle
  }
  set header [read $handle 20000]
  close $handle
  if {![regexp {nom_voltage\s*:\s*([^;\s]+)\s*;} $header -> volts] || ![string is double -strict $volts] || $volts <= 0} {
    puts "FAIL: no nominal voltage in [file tail $library]"
    finish 1
  }
  if {$supply eq ""} {
    set supply $volts
  } elseif {$volts != $supply} {
    puts "FAIL: [file tail $library] is at $volts V, the others at $supply V"
    finish 1
  }
}
puts "ir_drop: supply $supply V (Liberty nom_voltage)"

puts "ir_drop: reading $database"
read_db $database
set block [ord::get_db_block]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "ir_drop: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Apply the functional constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
puts "ir_drop: reading $sdc in mode func"
read_sdc $sdc

# Take the layer resistance from the platform
# The grid analysis reads each layer's resistance from set_layer_rc, or else
# from the database, which holds the flow's values fitted to signal routes
# with their detours. The platform's values are a correlation fit too: for M4
# to M7 they lie within 13% of the extraction rules' resistance of a straight
# minimum-width wire, for M1 and M2 at 2.3 and 1.6 times it. On slice-220's
# placed database the drop read 1.92% and 1.81% with them, 2.03% and 1.85%
# with the database's values, 1.86% and 1.76% with the rules' for M1 to M7.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read or estimate the parasitics
if {$spef ne ""} {
  puts "ir_drop: reading $spef"
  read_spef $spef
} else {
  estimate_parasitics -placement
  puts "ir_drop: parasitics estimated from placement"
}

# Assume the switching activity
# Every signal pin toggles in a quarter of the cycles, as often as the data
# inputs, and the clock pins follow the SDC clock. The global activity
# overrides any input or pin activity in OpenSTA, so it is the only one set.
set activity 0.25
set_power_activity -global -activity $activity
set period [get_property [get_clocks clk] period]
puts [format "ir_drop: activity: every signal pin toggles in %.0f%% of the cycles (set_power_activity -global -activity %s), clock clk at %.1f MHz" \
  [expr {100 * $activity}] $activity [expr {1e6 / $period}]]

# Find the register files
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ni $macro_masters} {
    puts "FAIL: [$inst getName] is a $master, for which no power is assumed"
    finish 1
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  puts "FAIL: the block has no register-file macro"
  finish 1
}

# Load the register files
# Each macro is to draw its Liberty power plus the assumed array power. The
# analysis draws a macro's Liberty power from the timer by itself and adds the
# power given with set_pdnsim_inst_power to it: on slice-220's placed database
# each register file drew 16.5 mW when its Liberty 6.8 mW plus 3 mW were set,
# 6.8 mW when nothing was set and 9.8 mW when 3 mW were set. So only the array
# power is set here, and the current that each macro draws is read back after
# each solve. The analysis's own "Total power" line counts the set power in
# place of the Liberty power, so it reads less than the total printed here by
# the register files' Liberty power (54 mW there).
set scene [sta::cmd_scene]
set total [lindex [sta::design_power $scene] 3]
set macro_total 0.0
array set macro_watts {}
foreach inst $macros {
  set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
  if {![string is double -strict $watts] || ![string is double -strict $total]} {
    puts "FAIL: no power for [$inst getName]"
    finish 1
  }
  set watts [expr {$watts + $macro_milliwatts / 1e3}]
  set macro_watts([$inst getName]) $watts
  set macro_total [expr {$macro_total + $watts}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_milliwatts / 1e3}]
}
set total [expr {$total + [llength $macros] * $macro_milliwatts / 1e3}]
puts [format "ir_drop: power at TT: %.1f mW, of which %.1f mW in %d register files (Liberty plus %.1f mW each)" \
  [expr {$total * 1e3}] [expr {$macro_total * 1e3}] [llength $macros] $macro_milliwatts]

# Read the current that each register file draws
# The supply pins of a register file take their current through the cuts
# that land on them. Each row of the analysis's current file is one wire
# segment or via between two nodes; a row with one node on a layer of the
# macro's supply pins, inside the macro, and the other on another layer is
# such a cut. Returns the milliwatts at the supply, or an error.
proc macro_draw {em_file net_name supply} {
  global block macros
  set dbu [$block getDbUnitsPerMicron]
  set type [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set boxes {}
  foreach inst $macros {
    set layers {}
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ne $type} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [$geometry getTechLayer]
          if {$layer ne "NULL" && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
          }
        }
      }
    }
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] $layers [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set amps([$inst getName]) 0.0
  }
  set pin_layers [lsort -unique [concat {*}[lmap item $boxes {lindex $item 1}]]]
  set handle [open $em_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    if {$layer0 eq $layer1 || ($layer0 ni $pin_layers && $layer1 ni $pin_layers)} {
      continue
    }
    foreach item $boxes {
      lassign $item name layers left bottom right top
      foreach {layer x y} [list $layer0 $x0 $y0 $layer1 $x1 $y1] {
        if {$layer in $layers && $x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set amps($name) [expr {$amps($name) + abs($current)}]
        }
      }
    }
  }
  close $handle
  set result {}
  foreach inst $macros {
    lappend result [$inst getName] [expr {$amps([$inst getName]) * $supply * 1e3}]
  }
  return $result
}

# Check the supply pins
# The analysis feeds a net at every shape of its block pins, so every shape
# must be one of the M9 pins.
set failures 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL: the block has no net $name"
    finish 1
  }
  set shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ne "M9"} {
          puts "FAIL: $name has a pin shape on $layer"
          incr failures
        }
        incr shapes
      }
    }
  }
  if {$shapes == 0} {
    puts "FAIL: $name has no block pin to feed it"
    finish 1
  }
  puts "ir_drop: $name fed at its $shapes pin shapes on M9"
}
if {$failures} {
  finish $failures
}

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the analysis (PSM-0021). The
# values are the extraction rules', as in the final report.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Solve each net and read its worst point
# The voltage file holds every instance terminal. With sources on the pins only,
# the worst node of the grid is always such a terminal.
foreach {name level} [list VDD $supply VSS 0.0] {
  set voltage_file $work/ir_drop_$name.csv
  file delete -force $voltage_file
  puts "ir_drop: solving $name"
  set_pdnsim_net_voltage -net $name -voltage $level
  set em_file $work/ir_drop_$name.current.csv
  file delete -force $em_file
  if {[catch {analyze_power_grid -net $name -voltage_file $voltage_file -enable_em -em_outfile $em_file} message]} {
    puts "FAIL: the analysis of $name stopped: $message"
    incr failures
    continue
  }
  if {![file exists $voltage_file] || ![file exists $em_file]} {
    puts "FAIL: the analysis of $name wrote no voltages or no currents"
    incr failures
    continue
  }
  # Check that each register file draws the power assumed for it, within 1%
  if {[catch {macro_draw $em_file $name $supply} drawn]} {
    puts "FAIL: cannot read the register files' current in $em_file: $drawn"
    incr failures
    continue
  }
  set drawn_total 0.0
  foreach {macro milliwatts} $drawn {
    set assumed [expr {$macro_watts($macro) * 1e3}]
    set drawn_total [expr {$drawn_total + $milliwatts}]
    if {abs($milliwatts - $assumed) > 0.01 * $assumed} {
      puts [format "FAIL: %s draws %.2f mW from %s in the analysis, not the %.2f mW assumed" [string map {\\ {}} $macro] $milliwatts $name $assumed]
      incr failures
    }
  }
  puts [format "ir_drop: the register files draw %.1f mW from %s in the analysis (%.1f mW assumed)" $drawn_total $name [expr {$macro_total * 1e3}]]
  set worst {}
  set handle [open $voltage_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    if {![string is double -strict $volts]} {
      puts "FAIL: cannot read '$line' in $voltage_file"
      finish 1
    }
    set drop [expr {abs($volts - $level)}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set where [format "%s (%s, %s)" [string map {\\ {}} [lindex $fields 0]] [lindex $fields end-2] [lindex $fields end-1]]
    }
  }
  close $handle
  if {$worst eq ""} {
    puts "FAIL: the analysis of $name gave no voltage"
    incr failures
    continue
  }
  set percent [expr {100.0 * $worst / $supply}]
  puts [format "ir_drop: figure: %s drop %.1f mV (%.2f%% of %s V) at %s with %.1f mW; limit %.2f%% (%.1f mV)" \
    $name [expr {$worst * 1e3}] $percent $supply $where [expr {$total * 1e3}] $limit [expr {$limit * $supply * 10}]]
  if {$percent > $limit} {
    puts [format "FAIL: %s drops %.2f%%, over the limit of %.2f%%" $name $percent $limit]
    incr failures
  }
}
finish $failures
