# Power table measurement

set project [file dirname [file dirname [file normalize [info script]]]]

proc say {text} {
  puts "power_table: [clock format [clock seconds] -format %H:%M:%S] $text"
  flush stdout
}

proc fail {text} {
  puts "FAIL: $text"
  puts "power_table: FAIL"
  exit 1
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc write_table {path header rows} {
  set handle [open $path w]
  puts $handle [join $header \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}

# Check the inputs
# CHECK_PARASITICS = global_route estimates the wires of a database that is
# not yet routed from its global-route guides, in place of CHECK_SPEF; the
# figures are then an estimate, not an extraction.
set parasitics spef
if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) ne ""} {
  set parasitics $::env(CHECK_PARASITICS)
}
if {$parasitics ni {spef global_route}} {
  fail "CHECK_PARASITICS is $parasitics, not spef or global_route"
}
set needed {CHECK_ODB CHECK_ACTIVITY}
if {$parasitics eq "spef"} {
  lappend needed CHECK_SPEF
} else {
  set ::env(CHECK_SPEF) "global-route estimate"
}
foreach name $needed {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name is not set or names no file"
  }
}
if {![info exists ::env(CHECK_WORK)]} {
  fail "CHECK_WORK is not set"
}
set work $::env(CHECK_WORK)
file mkdir $work

# Take the port drive and loads and the clock period from the SDC
source $project/scripts/corner_libraries.tcl
source $project/scripts/port_lines.tcl
suppress_message STA 1212
if {[info exists ::env(POWER_TABLE_PORTS)]} {
  write_port_lines $project $work
  exit 0
}
say "writing the SDC's port lines"
if {[catch {exec env POWER_TABLE_PORTS=1 openroad -no_init -no_splash -exit -threads 4 [info script] 2>@1} output]} {
  puts $output
  fail "the SDC session failed"
}
if {![regexp {period (\S+) ports (\d+)} $output -> period ports] || $ports == 0} {
  puts $output
  fail "the SDC session gave no clock period or no port lines"
}
say "clock clk period $period ns, $ports port lines"

# Load the layout at TT
set libraries {}
foreach library [corner_libraries TT] {
  # Read the register files' read arc as combinational
  # OpenSTA gives no activity to the outputs of a rising_edge arc on a cell
  # without a register model, whatever the activity file sets, so rdata_out
  # and its loads would draw nothing. Sign-off's power step reads a copy with
  # the same change.
  if {[string match fakeregfile* [file tail $library]]} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    set changed [regsub -all {timing_type : rising_edge;} $text {timing_type : combinational;} text]
    if {$changed != 1} {
      fail "[file tail $library] has $changed rising_edge arcs, expected the one read arc"
    }
    set library $work/[file tail $library]
    set handle [open $library w]
    puts -nonewline $handle $text
    close $handle
  }
  lappend libraries $library
  read_liberty $library
}
write_table $work/libraries.txt {library} [lmap library $libraries {list $library}]
say "reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
if {$parasitics eq "spef"} {
  say "reading $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
} else {
  # The layer values of the flow's estimate, as the clock-tree report uses
  say "estimating the wires from the global-route guides"
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  if {!$guided} {
    fail "$::env(CHECK_ODB) has no global-route guides"
  }
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
  set ::env(FLOW_DIR) $project/flow
  source $project/flow/parasitics.tcl
  if {[catch {estimate_parasitics -global_routing} message]} {
    fail "global-route estimate: $message"
  }
}
set_cmd_units -time ns -capacitance pF
source $work/ports.sdc

# Apply the workload activity as sign-off does
# The file fills ::so::activity and ends with the loop that sets it on the
# pins, so a file cut short can still source cleanly and set nothing; the
# annotation count below catches that.
say "reading $::env(CHECK_ACTIVITY)"
namespace eval ::so {}
array unset ::so::activity
if {[catch {source $::env(CHECK_ACTIVITY)} message]} {
  fail "activity file $::env(CHECK_ACTIVITY) does not read: $message"
}
if {![info exists ::so::activity(clk)]} {
  fail "activity file gives no rate for the clock port clk"
}
set clock_density [lindex $::so::activity(clk) 0]
set clock_ratio [expr {$clock_density * $period * 1e-9 / 2.0}]
say [format "activity: clk toggles %.5g per second, %.4f of two edges per period" $clock_density $clock_ratio]
if {abs($clock_ratio - 1.0) > 0.01} {
  fail [format "the activity's clock runs at %.4f of the SDC's rate" $clock_ratio]
}

# Count the pins that carry the workload's activity
set annotated 0
set signal_pins 0
set leaf_instances {}
set physical 0
set origins [dict create]
set left [open $work/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    incr physical
    continue
  }
  lappend leaf_instances $inst
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr signal_pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin eq "user"} {
      incr annotated
    } else {
      puts $left "[plain $pin]\t$origin"
    }
  }
}
close $left
say "$physical instances without a Liberty cell left out; pin activity by origin: $origins"
set annotated_share [expr {$signal_pins ? 100.0 * $annotated / $signal_pins : 0.0}]
say [format "activity annotates %d of %d pins (%.2f%%)" $annotated $signal_pins $annotated_share]
if {$annotated != $signal_pins} {
  fail [format "activity annotates %.2f%% of the pins; %d have none (see %s)" \
          $annotated_share [expr {$signal_pins - $annotated}] $work/unannotated.txt]
}

# Report the power
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
set groups {}
foreach line [split $report \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    lappend groups [list $group $internal $switching $leakage $total]
  }
}
if {[llength $groups] != 6} {
  fail "report_power printed [llength $groups] of its 6 group lines"
}
write_table $work/report_power.tsv {group internal_w switching_w leakage_w total_w} $groups
write_table $work/run.tsv {key value} [list \
  [list odb $::env(CHECK_ODB)] [list spef $::env(CHECK_SPEF)] [list activity $::env(CHECK_ACTIVITY)] \
  [list period_ns $period] [list clock_density $clock_density] \
  [list annotated $annotated] [list signal_pins $signal_pins]]

# Write each instance's power
say "writing the power of [llength $leaf_instances] instances"
set scene [sta::cmd_scene]
set rows {}
foreach inst $leaf_instances {
  set cell [get_property $inst ref_name]
  lappend rows [list [plain $inst] $cell {*}[sta::instance_power $inst $scene]]
}
write_table $work/instances.tsv {instance cell internal_w switching_w leakage_w total_w} $rows

# Walk the clock network from the clock port
# Every pin on a clock net is a buffer or inverter, a clock gate, a flop or
# register-file clock pin, or something the walk names as other.
say "walking the clock network"
set network {}
set queue [list [list [get_nets clk] - 0]]
set seen {}
set registers {}
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net gate depth
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set inst [$pin instance]
    set name [plain $inst]
    set cell [get_property $inst ref_name]
    set port [get_property $pin lib_pin_name]
    set lib_cell [$inst liberty_cell]
    set kind other
    if {[string match ICG* $cell] && $port eq "CLK"} {
      set kind gate
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set kind tree
    } elseif {$port in {rclk wclk}} {
      set kind macro
    } elseif {$port eq "CLK" && [regexp {^(SDF|DFF|ASYNC_DFF)} $cell]} {
      set kind flop
    }
    lappend network [list $kind $name $cell $port $gate $depth]
    if {$kind in {flop macro} && ![dict exists $registers $name]} {
      dict set registers $name $inst
    }
    if {$kind ni {tree gate}} {
      continue
    }
    if {[dict exists $seen $name]} {
      fail "clock network reaches $name twice"
    }
    dict set seen $name 1
    set next [expr {$kind eq "gate" ? $name : $gate}]
    foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[$out net] ne "NULL"} {
        lappend queue [list [$out net] $next [expr {$depth + 1}]]
      }
    }
  }
}
write_table $work/clock_network.tsv {kind instance cell pin gate depth} $network
set counts [dict create]
foreach entry $network {
  dict incr counts [lindex $entry 0]
}
say "clock network: [join [lmap {kind count} $counts {list $count $kind}] {, }]"
if {![dict exists $counts flop]} {
  fail "the clock network reaches no flop"
}

# Write the activity of register, gate and register-file pins
say "writing pin activity"
set rows {}
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
foreach inst [concat [dict values $registers] $gates] {
  set cell [get_property $inst ref_name]
  set macro [string match fakeregfile* $cell]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    lassign [get_property $pin activity] density duty origin
    set slew_rise -
    set slew_fall -
    if {$macro} {
      set slew_rise [get_property $pin slew_max_rise]
      set slew_fall [get_property $pin slew_max_fall]
    }
    lappend rows [list [plain $inst] $cell [get_property $pin lib_pin_name] [get_property $pin direction] \
                    $density $duty $origin $slew_rise $slew_fall]
  }
}
write_table $work/pins.tsv {instance cell pin direction density duty origin slew_rise_ns slew_fall_ns} $rows

# Trace each top-level signal buffer back to the unit that drives it
# A top-level cell is one whose name does not start with a unit that holds
# registers; the flow names clock and repair buffers after their nets.
set units [dict create]
foreach name [dict keys $registers] {
  if {[string first / $name] > 0} {
    dict set units [lindex [split $name /] 0] 1
  }
}
set rows {}
foreach inst $leaf_instances {
  set name [plain $inst]
  if {[dict exists $units [lindex [split $name /] 0]] || [dict exists $seen $name]} {
    continue
  }
  set source -
  set current $inst
  for {set step 0} {$step < 64} {incr step} {
    set inputs [get_pins -quiet -of_objects $current -filter "direction == input"]
    set input [lindex $inputs 0]
    if {$input eq "" || [$input net] eq "NULL"} {
      break
    }
    set drivers [get_pins -quiet -of_objects [$input net] -filter "direction == output"]
    if {[llength $drivers] == 0} {
      set source "port [regsub {\[\d+\]$} [plain [$input net]] {}]"
      break
    }
    set current [[lindex $drivers 0] instance]
    set driver_name [plain $current]
    set top [lindex [split $driver_name /] 0]
    if {[dict exists $units $top]} {
      set source $top
      break
    }
  }
  lappend rows [list $name [get_property $inst ref_name] $source]
}
write_table $work/top_level.tsv {instance cell source} $rows

# Trace the power of every pin
# OpenSTA gives no per-pin power command, so its power debug trace is
# written to a file and checked against each instance's total afterwards.
# Resetting one pin's activity makes the tool compute every instance again.
say "tracing per-pin power into $work/power_trace.txt"
set first [lindex [dict values $registers] 0]
set pin [lindex [get_pins -of_objects $first -filter "direction == input"] 0]
lassign [get_property $pin activity] density duty
sta::set_debug power 2
sta::redirect_file_begin $work/power_trace.txt
sta::set_power_pin_activity $pin $density $duty
sta::instance_power $first $scene
sta::redirect_file_end
sta::set_debug power 0
if {[file size $work/power_trace.txt] == 0} {
  fail "the power trace is empty"
}
say "measurement done"
puts "power_table: PASS"
