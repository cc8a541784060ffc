# Before global routing

# Measure the built tree at both corners
# Clock wires are estimated on M5, as in the clock tree stage.
source /opt/signoff/sdc.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival

source $::env(FLOW_DIR)/register_tree.tcl
