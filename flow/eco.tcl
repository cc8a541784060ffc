# Timing and slew ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
eco_lib::begin 956

# Load the routed database with the base run's final extraction
eco_lib::load $::env(ECO_SOURCE) $::env(ECO_SPEF) $::env(ECO_SDC)
set block [ord::get_db_block]
set slack_before [eco_lib::report_state "routed database"]
progress "design loaded"

# Record every net's pins and every cell's place
# A net whose record changes is unrouted before the incremental routing.
set before [eco_lib::net_records]
set placed_before [eco_lib::placements]

# Repair against the extracted parasitics
# The margins leave room for the wires of new buffers and changed nets, which
# have no parasitics until they are routed and extracted. The base run's
# final report extracts with the cut resistances since eco-221, and this
# stage then read tw-220's base layout within 0.02 ps of sign-off (setup
# -10.03 ps at SS, hold -2.40 ps at FF; runs/eco-221.rst), so the setup
# margin is the second round's 5 ps, down from the 10 ps that covered the
# 8.1 ps gap of the extraction without them. The global router follows every
# change from here on.
global_route -start_incremental
source $::env(FLOW_DIR)/eco_clock.tcl
set port_pins [eco_clock::port_register_pins]
eco_clock::report "no clock step" [eco_clock::offsets $port_pins]
# Repair slew to the limit itself: the base extraction is final for every
# net that the repair leaves alone. With a 15% margin, in run fold-220 it
# buffered 27 read-select nets across the Farrow register file where one net
# (u_farrow/u_history/net5552) was over, and the router could not fit them.
repair_design -slew_margin 0 -cap_margin 15 -verbose
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -verbose
progress "repair done"
eco_clock::report "after the repair (changed nets without wire parasitics)" [eco_clock::offsets $port_pins]

# Lock the cells that the repair left alone, and legalize the rest
# A threshold-voltage swap keeps the cell's outline and pins, so it is locked
# in place too. In the first ECO of tw-220 the legalizer moved 52 swapped
# cells, and the router then stopped three times at scan-input pins of
# unchanged flops beside them that had lost their access points (DRT-1231).
# New and resized cells keep a site free on each side: on grid-220 the router
# stopped twice at a pin of an unchanged cell that had lost its access point
# to a new buffer placed against it.
eco_lib::legalize $placed_before
set slack_after [eco_lib::report_state "after repair, changed nets without wire parasitics"]
eco_lib::count_changes $placed_before

# Find the nets whose pins changed, and stop before routing when the ECO
# touches too many
# ECO_REROUTE_PERCENT lowers the limit only to see the stop fail (make
# test-eco-limit); the flow leaves it at 1.
set reroute [eco_lib::changed_nets $before [eco_lib::net_records]]
set reroute_percent [expr {[env_var_exists_and_non_empty ECO_REROUTE_PERCENT] ? $::env(ECO_REROUTE_PERCENT) : 1.0}]
eco_lib::check_reroute_limit [llength $reroute] $reroute_percent

# Unroute the changed nets and route them globally
eco_lib::unroute $reroute
global_route -end_incremental
progress "global routing of [llength $reroute] nets done"

if {[env_var_equals ECO_SKIP_ROUTE 1]} {
  utl::info FLW 958 "detailed routing skipped (ECO_SKIP_ROUTE), no database written"
  exit
}

# Take the clock tree's non-default rule off its nets before routing
# Read back from the database, the clock nets' existing wires break the
# rule's double spacing at 564 places on tw-220 that the router cannot repair
# (runs/eco-220.rst); with the rule taken off, the unchanged database read 0
# markers after the first pass. Sign-off holds these nets to the LEF's
# spacing. In the whole ECO of tw-220 the router then read 535 markers after
# its first pass and ended with 22 between new nets and unchanged neighbours,
# which the second round (flow/eco2.tcl) reroutes.
set cleared_rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared_rules
  }
}
utl::info FLW 987 "non-default rule taken off $cleared_rules nets before detailed routing"

# Route the unrouted nets, and retry after a pin without access point
# A pin beside a new or resized cell can lose the access point that its
# unchanged wire ends on, and the router then stops with DRT-1231. Every
# signal net of the named pin's cell is unrouted before the next attempt: in
# the first ECO of tw-220 three attempts in a row stopped at neighbouring
# pins.
set route_args [eco_lib::route_args]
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
  set pins [lmap {match pin} $pins {set pin}]
  foreach pin $pins {
    utl::warn FLW 952 "attempt $attempt stopped at pin $pin without access point"
  }
  set nets [eco_lib::cell_nets $pins]
  eco_lib::unroute $nets
  lappend access_nets {*}$nets
}
set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $route_log] end]
progress "detailed routing done"

# Fill and write the ECO variant's routed database
eco_lib::write_routed

# Report the ECO
set status_file [open /proc/[pid]/status]
regexp {VmHWM:\s+(\d+)} [read $status_file] -> peak_kb
close $status_file
utl::info FLW 960 "setup slack [lindex $slack_before 0] -> [lindex $slack_after 0] ps, hold slack\
  [lindex $slack_before 1] -> [lindex $slack_after 1] ps (estimated, changed nets without wire parasitics)"
utl::info FLW 961 "[expr {[llength $reroute] + [llength $access_nets]}] nets rerouted\
  ([llength $reroute] changed, [llength $access_nets] for DRT-1231), $attempt routing attempts,\
  $passes detailed routing passes, $markers markers at the end"
utl::info FLW 962 [format "run time %d s, peak memory %.1f GB" [eco_lib::elapsed] \
  [expr {$peak_kb / 1048576.0}]]
