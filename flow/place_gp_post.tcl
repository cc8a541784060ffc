# After global placement

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/release_regions.tcl

# Connect the supplies of port, repair and scan buffers
global_connect
