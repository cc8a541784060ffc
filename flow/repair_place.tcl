# Placement repair

# Legalize before the repair
# Global placement leaves about a tenth of the cell area overlapping, and
# legalizing it after the repair cost 60 ps of setup on the repaired paths.
# Repairing on legal positions leaves only the repair's own edits to move.
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner before the tree
# Hold waits for the built tree, when both corners are repaired together.
repair_timing_helper -setup -skip_last_gasp
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Connect the supplies of repair buffers
global_connect
