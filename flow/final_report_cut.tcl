# Final report preparation with cut resistances

# The second ECO round's final report (variant eco2) extracts with the
# platform's cut resistances (flow/cut_resistance.tcl), as sign-off does, so
# that its SPEF, which the own checks read, and its slack agree with sign-off
# (design review row 29). The base and first ECO rounds keep
# flow/final_report_pre.tcl alone.
source $::env(FLOW_DIR)/final_report_pre.tcl
source $::env(FLOW_DIR)/cut_resistance.tcl
set_cut_resistance
