# Extraction with cut resistances

# Writes EXTRACT_SPEF from EXTRACT_ODB with the rules' only model and the
# platform's cut resistances (flow/cut_resistance.tcl), in a session of its
# own: an extraction drops the router's patches from the database in memory.
source $::env(FLOW_DIR)/cut_resistance.tcl
read_db $::env(EXTRACT_ODB)
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
