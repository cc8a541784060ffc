# Final report preparation

# Give M8 and M9 a resistance
# The platform leaves both at zero, which stops the drop analysis of the
# final report (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extract with the cut resistances, as sign-off does
source $::env(FLOW_DIR)/final_report_cut.tcl
