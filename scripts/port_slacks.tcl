# Worst port-path slack of each port group, for the integration notes

# Times the final database flat in one mode (PORT_SLACK_MODE, func by default)
# at one corner, on its final extraction with the project's SDC and the tree
# built, and prints the worst setup and hold slack of the paths from each
# input group and to each output group. The shift mode adds scan_en, which
# the functional mode holds at 0. PORT_SLACK_SDC names a written mode SDC to
# read instead of the project's. Run once per corner in a session of its own:
#   PROJECT_DIR=. PORT_SLACK_RESULTS=build/flow/results/asap7/pasilla_chz/eco2 \
#   PORT_SLACK_CORNER=SS openroad -no_init -no_splash -exit scripts/port_slacks.tcl
source $::env(PROJECT_DIR)/scripts/corner_libraries.tcl
set results $::env(PORT_SLACK_RESULTS)
set corner $::env(PORT_SLACK_CORNER)
set mode [expr {[info exists ::env(PORT_SLACK_MODE)] ? $::env(PORT_SLACK_MODE) : "func"}]
if {$mode ni {func shift}} {
  error "port_slacks: unknown mode $mode"
}

foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $results/6_final.odb
read_spef $results/6_final.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if {[info exists ::env(PORT_SLACK_SDC)]} {
  # A written mode SDC (make views) in place of the project's
  read_sdc $::env(PORT_SLACK_SDC)
} else {
  source $::env(PROJECT_DIR)/constraints/pasilla_chz.sdc
}
set_propagated_clock [all_clocks]

# Print the worst path's slack, or fail when a group has no timed path
proc worst {direction group path_delay} {
  set ports [get_ports $group]
  if {[llength $ports] == 0} {
    error "port_slacks: no port matches $group"
  }
  set paths [find_timing_paths -$direction $ports -path_delay $path_delay -group_path_count 1]
  if {[llength $paths] == 0} {
    error "port_slacks: no $path_delay path $direction $group"
  }
  set path [lindex $paths 0]
  set kind [expr {$path_delay eq "max" ? "setup" : "hold"}]
  puts [format "port_slacks: %s %s %-9s %s %6.1f ps, %s to %s" $::mode $::corner $group $kind [get_property $path slack] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach group [expr {$mode eq "shift" ? {s_axis_* rst_n scan_in* scan_en} : {s_axis_* rst_n scan_in*}}] {
  worst from $group max
  worst from $group min
}
foreach group {m_axis_* scan_out*} {
  worst to $group max
  worst to $group min
}
