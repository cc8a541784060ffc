# Before global routing

# Measure the built tree at both corners
# Clock wires are estimated on M5, as in the clock tree stage.
source /opt/signoff/sdc.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Route every net once to place the port registers on global-route parasitics
# Gated leaves and trunks detour where the placement estimate runs straight:
# on gate-220, u_farrow/u_history/word_write[24].stored[30] stood 25.8 ps
# after the mean on the placement estimate here and 42.1 ps at SS on the
# global route, over the 40.7 ps limit. The register tree step works on
# this route and reroutes only the nets that it changes; the flow's own
# global route after this script routes every net again. The first route
# took about 8 min at four threads in trials on gate-220's tree.
puts "grt_pre: first global route"
global_route -congestion_iterations 30 -congestion_report_iter_step 5
estimate_parasitics -global_routing
lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
set ::register_tree_estimate -global_routing

source $::env(FLOW_DIR)/register_tree.tcl
