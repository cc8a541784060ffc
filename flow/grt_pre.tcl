# Before global routing


# Measure the built tree at both corners
# Clock wires are estimated on M6 and M7, as in the clock tree stage.
source /opt/signoff/sdc.tcl
set_wire_rc -clock -layers {M6 M7}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
dict for {corner seconds} $mean_arrival {
  utl::info FLW 942 [format "mean register clock arrival at %s: %.1f ps" $corner [expr {$seconds * 1e12}]]
}
