# Placement repair

# Repair setup at the slow corner before the tree
# Hold waits for the built tree, when both corners are repaired together.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max
report_tns

# Connect the supplies of repair buffers
global_connect
