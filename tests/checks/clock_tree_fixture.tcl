# Clock tree on a placed database

# Build a plain clock tree so that the clock-slew check has a tree to read
# when the flow has not built one yet. CHECK_ODB names the placed database
# and CHECK_FIXTURE the database to write.
set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project/scripts/corner_libraries.tcl
foreach library [corner_libraries TT] {
  read_liberty $library
}
read_db $::env(CHECK_ODB)
read_sdc $project/constraints/pasilla_chz.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Build and legalize the tree
puts "clock_tree_fixture: building the clock tree"
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
detailed_placement
write_db $::env(CHECK_FIXTURE)
puts "clock_tree_fixture: wrote $::env(CHECK_FIXTURE)"
