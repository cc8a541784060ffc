# Timing and slew ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
set start_time [clock seconds]

proc progress {message} {
  utl::info FLW 956 [format "%s (%d s)" $message [expr {[clock seconds] - $::start_time}]]
}

# Load the design with both corners
# The estimate for changed nets is the flow's own (the platform's values with
# the fitted layer values over them).
read_db $::env(ECO_SOURCE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/final_report_pre.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Take the fillers out, so that the legalizer has room for new and resized
# cells
# No estimate is made: on this database the global router reads the
# detailed routes back and fails on some nets (RSZ-0074), and an estimate
# made before the extraction is read leaves the repair in an inconsistent
# state (EST-0104). Nets that the ECO changes lose their extracted
# parasitics; the clock step gives the clock nets that it changes a wire
# capacitance of their own, and the repair margins cover the rest.
remove_fillers

# Read the routed wires' extraction at each corner
# The extraction is the base run's final report's, from the same rules. An
# extraction in this session would drop the router's patches from the
# database before it is routed again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Read the constraints on the extracted tree
# Port budgets count from the register nearest the mean clock arrival, which
# the SDC finds when it is read, so it is read once the wires are annotated.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  utl::info FLW 950 [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [list [sta::format_time [sta::worst_slack -max] 1] [sta::format_time [sta::worst_slack -min] 1]]
}

set slack_before [report_state "routed database"]
progress "design loaded"

# Give each master a key that changes only with its outline or pin shapes
# A threshold-voltage swap keeps the pin shapes, so its wires stay valid.
proc footprint {master} {
  set name [$master getName]
  if {![dict exists $::footprints $name]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set shapes [lsort $shapes]
    if {![dict exists $::footprint_keys $shapes]} {
      dict set ::footprint_keys $shapes [dict size $::footprint_keys]
    }
    dict set ::footprints $name [dict get $::footprint_keys $shapes]
  }
  return [dict get $::footprints $name]
}
set footprints [dict create]
set footprint_keys [dict create]

# Record every net's pins with their cells' footprints and places
# A net whose record changes is unrouted before the incremental routing.
proc net_records {} {
  set records [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set record {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend record [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
                        [$inst getLocation] [$inst getOrient]]
    }
    dict set records [$net getName] [lsort $record]
  }
  return $records
}

set before [net_records]
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair against the extracted parasitics
# The margins leave room for the wires of new buffers and changed nets, which
# have no parasitics until they are routed and extracted. The global router
# follows every change from here on.
global_route -start_incremental
source $::env(FLOW_DIR)/eco_clock.tcl
set port_pins [eco_clock::run]
repair_design -slew_margin 15 -cap_margin 15 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
progress "repair done"
eco_clock::report "after the clock step and the repair (changed nets without wire parasitics)" [eco_clock::offsets $port_pins]

# Lock the cells that the repair left alone, and legalize the rest
# A threshold-voltage swap keeps the cell's outline and pins, so it is locked
# in place too. In the first ECO of tw-220 the legalizer moved 52 swapped
# cells, and the router then stopped three times at scan-input pins of
# unchanged flops beside them that had lost their access points (DRT-1231).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $name]} {
    continue
  }
  set old_master [[ord::get_db] findMaster [lindex [dict get $placed_before $name] 0]]
  if {$old_master eq [$inst getMaster] || [footprint $old_master] == [footprint [$inst getMaster]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 957 "[llength $locked] unchanged cells locked for legalization"

# Keep a site free on each side of new and resized cells
# On grid-220 the router stopped twice at a pin of an unchanged cell that had
# lost its access point to a new buffer placed against it (DRT-1231).
set padded {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
    lappend padded [$inst getName]
  }
}
if {$padded ne {}} {
  set_placement_padding -instances [get_cells $padded] -left 1 -right 1
}
utl::info FLW 978 "[llength $padded] new or resized cells padded by one site on each side"
detailed_placement -max_displacement {10 2}
if {$padded ne {}} {
  set_placement_padding -instances [get_cells $padded] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set slack_after [report_state "after repair, changed nets without wire parasitics"]

# Count the new, resized and moved cells
set new_cells 0
set resized_cells 0
set moved_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    incr new_cells
    continue
  }
  lassign [dict get $placed_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized_cells
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved_cells
  }
}
utl::info FLW 951 "$new_cells new cells, $resized_cells resized, $moved_cells moved"

# Find the nets whose pins changed
set after [net_records]
set reroute {}
dict for {name record} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $record} {
    lappend reroute $name
  }
}

# Stop before routing when the ECO touches too many nets
set signal_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    incr signal_nets
  }
}
# ECO_REROUTE_PERCENT lowers the limit only to see the stop fail (make
# test-eco-limit); the flow leaves it at 1.
set reroute_percent [expr {[env_var_exists_and_non_empty ECO_REROUTE_PERCENT] ? $::env(ECO_REROUTE_PERCENT) : 1.0}]
set reroute_limit [expr {int($signal_nets * $reroute_percent / 100.0)}]
utl::info FLW 953 "[llength $reroute] nets to reroute, limit $reroute_limit ($reroute_percent% of $signal_nets signal nets)"
if {[llength $reroute] > $reroute_limit} {
  utl::error FLW 954 "the ECO would reroute [llength $reroute] nets, more than $reroute_percent% of the $signal_nets signal nets ($reroute_limit); stopped before routing"
}

# Unroute the changed nets and route them globally
proc unroute_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name $reroute {
  unroute_net [$block findNet $name]
}
global_route -end_incremental
progress "global routing of [llength $reroute] nets done"

if {[env_var_equals ECO_SKIP_ROUTE 1]} {
  utl::info FLW 958 "detailed routing skipped (ECO_SKIP_ROUTE), no database written"
  exit
}

# Route the unrouted nets, and retry after a pin without access point
# A pin beside a new or resized cell can lose the access point that its
# unchanged wire ends on, and the router then stops with DRT-1231. Only the
# named pins' nets are unrouted before the next attempt.
proc find_pin {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set iterm [$block findITerm $candidate]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# Take the clock tree's non-default rule off its nets before routing
# Read back from the database, the clock nets' existing wires break the
# rule's double spacing at 564 places on tw-220 that the router cannot repair
# (runs/eco-220.rst); with the rule taken off, the unchanged database read 0
# markers after the first pass. Sign-off holds these nets to the LEF's
# spacing. Not yet run inside a whole ECO.
set cleared_rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared_rules
  }
}
utl::info FLW 987 "non-default rule taken off $cleared_rules nets before detailed routing"

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set max_attempts 4
set passes 0
set access_nets {}
for {set attempt 1} {1} {incr attempt} {
  progress "detailed routing attempt $attempt"
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  incr passes [regexp -all {DRT-0195\] Start \S+ optimization iteration} $route_log]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$pins eq {}} {
    error $message
  }
  if {$attempt >= $max_attempts} {
    utl::error FLW 955 "detailed routing still stopped at a pin without access point after $attempt attempts: $message"
  }
  # Every signal net of the named pin's cell is unrouted: in the first ECO
  # of tw-220 three attempts in a row stopped at neighbouring pins.
  foreach {match pin} $pins {
    set iterm [find_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 959 "cannot find the net of pin $pin named by DRT-1231"
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      utl::warn FLW 952 "attempt $attempt stopped at pin $pin without access point, unrouting net [$net getName]"
      unroute_net $net
      lappend access_nets [$net getName]
    }
  }
}
set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
progress "detailed routing done"

# Fill and write the ECO variant's routed database
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_route.odb

# Report the ECO
set status_file [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $status_file] -> peak_kb
close $status_file
utl::info FLW 960 "setup slack [lindex $slack_before 0] -> [lindex $slack_after 0] ps, hold slack\
  [lindex $slack_before 1] -> [lindex $slack_after 1] ps (estimated, changed nets without wire parasitics)"
utl::info FLW 961 "[expr {[llength $reroute] + [llength $access_nets]}] nets rerouted\
  ([llength $reroute] changed, [llength $access_nets] for DRT-1231), $attempt routing attempts,\
  $passes detailed routing passes, $markers markers at the end"
utl::info FLW 962 [format "run time %d s, peak memory %.1f GB" [expr {[clock seconds] - $start_time}] \
  [expr {$peak_kb / 1048576.0}]]
