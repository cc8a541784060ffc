# Timing and slew ECO on the routed database
#
# Reads the routed database of the base run with the base run's own
# extraction at each corner, repairs slew, capacitance, setup and hold against
# those parasitics, legalizes the new and resized cells, reroutes only the
# nets whose pins changed or moved, and writes the result as 5_route.odb of
# the ECO variant, from which the flow's own fill, final report and GDS steps
# run. Environment: ECO_SOURCE (the routed .odb), ECO_SPEF (its extraction),
# ECO_SDC (the flow's constraints), RESULTS_DIR and REPORTS_DIR.

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)

# Load the design with both corners
read_db $::env(ECO_SOURCE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/final_report_pre.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read the routed wires' extraction at each corner
# The extraction is the base run's final report's, from the same rules. An
# extraction in this session would drop the router's patches from the
# database before it is routed again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

proc report_state {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  utl::info FLW 950 [format "%s: %d slew and %d capacitance violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_state "routed database"

# Record every net's pins with their cells and places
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
      lappend record [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                        [$inst getLocation] [$inst getOrient]]
    }
    dict set records [$net getName] [lsort $record]
  }
  return $records
}

set before [net_records]
set ::placed_before [dict create]
foreach inst [$block getInsts] {
  dict set ::placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair against the extracted parasitics
# The margins leave room for the wires of new buffers, which are estimated
# from global routing until they are routed.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 15 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
detailed_placement
check_placement -verbose
report_state "after repair, changed nets estimated"

# Unroute every net whose pins changed, and every net of the cells beside a
# moved or new cell, then route them again
# A pin whose neighbour moved can lose the access point that its old wire
# used, and the router then stops with DRT-1231 on a net that was not touched.
set after [net_records]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $::placed_before $name] || [dict get $::placed_before $name] ne $now} {
    lappend moved [$inst getBBox]
  }
}
set reach 540
set bucket_size 2700
set buckets [dict create]
foreach other $moved {
  dict lappend buckets [expr {[$other yMin] / $bucket_size}] \
    [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]
}
set neighbours {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set row [expr {$y0 / $bucket_size}]
  set found 0
  foreach key [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $buckets $key]} {
      continue
    }
    foreach other [dict get $buckets $key] {
      lassign $other ox0 oy0 ox1 oy1
      if {$x1 + $reach >= $ox0 && $x0 - $reach <= $ox1 && $y1 + $reach >= $oy0 && $y0 - $reach <= $oy1} {
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {$found} {
    lappend neighbours $inst
  }
}
set unroute [dict create]
dict for {name record} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $record} {
    dict set unroute $name 1
  }
}
foreach inst $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set unroute [$net getName] 1
    }
  }
}
proc unroute_net {name} {
  set net [[ord::get_db_block] findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name [dict keys $unroute] {
  unroute_net $name
}
utl::info FLW 951 "[llength $moved] cells moved or new, [llength $neighbours] beside them, [dict size $unroute] nets routed again"
global_route -end_incremental

# Route, and unroute any further net whose pin lost its access point
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {DRT-1231} $message]} {
    error $message
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  utl::warn FLW 952 "detailed routing stopped at a pin without access point (attempt $attempt): $message"
  global_route -start_incremental
  foreach {match pin} $pins {
    set iterm [$block findITerm [string map {\\ {}} $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      unroute_net [[$iterm getNet] getName]
    }
  }
  global_route -end_incremental
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_route.odb
