# After global routing

# Repair setup and hold again on the rerouted nets
# The global route step repairs timing on its own parasitics, then legalizes
# the repair and hold buffers and reroutes their nets, which moves their
# neighbours and lengthens the repaired nets. In run slice-220 that took the
# worst setup path from -12.4 ps after the repair to -140.3 ps. One more
# repair on the rerouted parasitics, with the same margins, then the same
# legalization and incremental routing of the changed nets.
estimate_parasitics -global_routing
puts "grt_post: before the second repair"
report_worst_slack -max
report_worst_slack -min
report_tns
repair_timing_helper -setup
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "grt_post: after the second repair"
report_worst_slack -max
report_worst_slack -min
report_tns
