# Hand-off views

# Run once per corner in a session of its own, because with several corners
# loaded the fast timing model gets the slow clock-to-output.
source $::env(PROJECT_DIR)/scripts/corner_libraries.tcl
set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_OUT)
set corner $::env(VIEWS_CORNER)
file mkdir $out

# Read the final design at one corner
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $results/6_final.odb
puts "views: read $results/6_final.odb at corner $corner"

# Write the corner-independent views once
# The netlist and the abstract come first, because the extraction drops the
# router's patches from the database in memory.
if {$corner eq "SS"} {
  write_verilog $out/pasilla_chz.v
  write_abstract_lef -bloat_occupied_layers $out/pasilla_chz.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $out/pasilla_chz.spef
  puts "views: wrote pasilla_chz.v, pasilla_chz.lef and pasilla_chz.spef"
}

# Time the block with the tree built
read_spef $out/pasilla_chz.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(PROJECT_DIR)/constraints/pasilla_chz.sdc
set_propagated_clock [all_clocks]

# Write the timing model without the port drivers
# write_timing_model would count the clock port's driving cell into every
# arc, so the inputs are given an ideal drive first.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pasilla_chz_$corner $out/pasilla_chz_$corner.lib
puts "views: wrote pasilla_chz_$corner.lib"
