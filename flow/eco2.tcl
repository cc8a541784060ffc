# Second ECO round: timing touch-up and reroute around the first round's
# markers

# The first round (flow/eco.tcl) repairs against the base run's extraction,
# which had no cut resistances in release 1.0, and routes only the nets that
# it changed; the router cannot move an unchanged net that it has no guide
# for. On tw-220 it ended with setup -1.9 ps and hold -0.4 ps at sign-off on
# one endpoint each, and with 22 markers (shorts, spacing and end-of-line
# keep-outs between new buffers' nets and unchanged neighbours or the supply
# rails) that stood from its third detailed-routing pass to its thirtieth.
#
# This round reads the first round's routed database and an extraction of it
# with the cut resistances (flow/extract_cut.tcl), repairs setup and hold to
# a small margin, legalizes only new and resized cells, and reroutes the nets
# that it changed together with the nets that each marker names and the
# signal nets (clock nets aside) of the cells within half a micron of a
# marker. Further rounds reroute around what markers are left, in a window
# that grows by half a micron a round.
#
# Before the repair, a register clock pin over sign-off's clock slew limit
# moves onto a nearby leaf of its own branch (eco_clock::repair_sink_slew),
# and the loads of a clock net over the SDC's clock-path limit get a clock
# buffer of their own (eco_clock::repair_tree_slew).
#
# The third round (variant eco3) runs this script again on the second
# round's routed database and its extraction, with the second round's
# marker report, which is empty once its routing is clean: it then reroutes
# only the nets that its own repair changes, and skips detailed routing when
# that repair changes none.
#
# Inputs: ECO2_SOURCE (routed database, fillers placed), ECO2_SPEF,
# ECO2_MARKERS (the previous round's marker report), ECO_SDC. Output:
# 5_route.odb and 5_5_eco2_drc.rpt in this variant's results and reports.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
eco_lib::begin 970

# Load the first round's routed database with its extraction
eco_lib::load $::env(ECO2_SOURCE) $::env(ECO2_SPEF) $::env(ECO_SDC)
set block [ord::get_db_block]
eco_lib::report_state "first round's routed database, extracted with cut resistances"
progress "design loaded"

# Repair to a small margin
# The extraction is sign-off's model. The nets that the repair changes have
# no extracted parasitics until routed: each gets its wire capacitance back
# between repair passes, and pin swaps are skipped (flow/eco_wire.tcl).
set before [eco_lib::net_records]
set placed_before [eco_lib::placements]
source $::env(FLOW_DIR)/eco_wire.tcl
eco_wire::record
global_route -start_incremental
source $::env(FLOW_DIR)/eco_clock.tcl
eco_clock::repair_sink_slew 60
eco_clock::repair_tree_slew 80
repair_design -slew_margin 0 -cap_margin 0 -verbose
eco_wire::repair $before 5 5
eco_lib::legalize $placed_before
eco_lib::count_changes $placed_before
eco_lib::report_state "after the repair, changed nets with wire capacitance only (extracted before the repair, or estimated for new nets)"
set changed [eco_lib::changed_nets $before [eco_lib::net_records]]
progress "repair done, [llength $changed] nets changed"

# Route in rounds
set markers [eco_lib::read_markers $::env(ECO2_MARKERS)]
utl::info FLW 971 "[llength $markers] markers in $::env(ECO2_MARKERS)"
set access_pins {}
set rerouted {}
set drc_report $::env(REPORTS_DIR)/5_5_eco2_drc.rpt

# ECO2_MAX_ROUNDS lowers the limit only to see the stop fail (make
# test-eco2-limit); the flow leaves it at 4.
set max_rounds [expr {[env_var_exists_and_non_empty ECO2_MAX_ROUNDS] ? $::env(ECO2_MAX_ROUNDS) : 4}]
set route_args [eco_lib::route_args]

for {set round 1} {$round == 1 || [llength $markers] > 0 || $access_pins ne {}} {incr round} {
  if {$round > $max_rounds} {
    utl::error FLW 972 "[llength $markers] markers left after [expr {$round - 1}] rounds"
  }
  set boxes {}
  set nets [expr {$round == 1 ? $changed : {}}]
  foreach marker $markers {
    lassign $marker layer x0 y0 x1 y1 named
    set window [expr {0.5 * $round}]
    lappend boxes [list [expr {$x0 - $window}] [expr {$y0 - $window}] [expr {$x1 + $window}] [expr {$y1 + $window}]]
    foreach name $named {
      if {[eco_lib::is_signal [eco_lib::find_net $name]]} {
        lappend nets [[eco_lib::find_net $name] getName]
      }
    }
  }
  lappend nets {*}[eco_lib::nets_near $boxes] {*}[eco_lib::cell_nets $access_pins]
  set nets [lsort -unique $nets]
  # The first ECO round holds its own changes to 1% of the signal nets.
  # This round's first routing also takes every net near that round's last
  # markers: in run fold-220 it left 932 markers in the Farrow register
  # file's region, with 6,742 nets near them (7.9%), so the limit here is 10%.
  if {$round == 1} {
    eco_lib::check_reroute_limit [llength $nets] 10.0
  } else {
    global_route -start_incremental
  }
  utl::info FLW 974 "round $round: [llength $markers] markers, [llength $access_pins] pins without access point, [llength $nets] nets to reroute"

  # Skip the router when nothing changed
  # A detailed routing pass over the whole design takes about 18 minutes even
  # with no net to route. The previous round's report had no marker, so this
  # round writes an empty one for the next round to read.
  if {$round == 1 && $nets eq {} && $markers eq {} && $access_pins eq {}} {
    global_route -end_incremental
    close [open $drc_report w]
    utl::info FLW 939 "round 1: no net changed and no marker, detailed routing skipped"
    break
  }

  lappend rerouted {*}$nets
  eco_lib::unroute $nets
  global_route -end_incremental
  progress "round $round: global routing done"

  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  set access_pins {}
  if {$failed} {
    set access_pins [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {set pin}]
    if {$access_pins eq {}} {
      error $message
    }
    # The stopped round's markers are not known: the next round takes the
    # same windows, grown, with the named pins' cells' nets added.
    progress "round $round stopped at [llength $access_pins] pins without access point"
    continue
  }
  set markers [expr {[file exists $drc_report] ? [eco_lib::read_markers $drc_report] : {}}]
  progress "round $round: detailed routing done, [llength $markers] markers"
}

# Fill and write the variant's routed database
eco_lib::write_routed
utl::info FLW 975 "[expr {$round - 1}] rounds, [llength [lsort -unique $rerouted]] nets rerouted, 0 markers,\
  run time [eco_lib::elapsed] s"
