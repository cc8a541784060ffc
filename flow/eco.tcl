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

# Unroute every net whose pins changed, then route them again
set after [net_records]
set changed 0
dict for {name record} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $record} {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 951 "$changed nets changed and are routed again"
global_route -end_incremental
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
  error "the ECO left unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_route.odb
