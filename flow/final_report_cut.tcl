# Final report's extraction with cut resistances

# The tech LEF gives the cut layers no resistance, and sign-off's extraction
# gives them the platform's (flow/cut_resistance.tcl). Without them the base
# run's final report read setup 8.1 ps better than sign-off on tw-220 (design
# review row 29); with them, -10.03 ps where sign-off read -10.03 ps
# (runs/eco-221.rst). flow/final_report_pre.tcl sources this for every
# variant.
source $::env(FLOW_DIR)/cut_resistance.tcl
set_cut_resistance
