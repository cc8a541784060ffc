# Port lines of the SDC

# Write the SDC's driving cells and loads of one mode to work/ports.sdc
# A power session reads no clock: one would give the root clock pins the
# clock's own rate over the workload's and carry it through the register
# files' read arc, and the SDC's reference-pin input delays keep its clock
# from being deleted. A child session therefore writes out the port lines,
# as sign-off's power step does.
proc write_port_lines {project work} {
  foreach library [corner_libraries TT] {
    read_liberty $library
  }
  read_db $::env(CHECK_ODB)
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  read_sdc $project/constraints/pasilla_chz.sdc
  set_cmd_units -time ns -capacitance pF
  write_sdc -digits 9 $work/mode.sdc
  set handle [open $work/mode.sdc]
  set lines [lsearch -all -inline -regexp [split [read $handle] \n] {^(set_driving_cell|set_load) }]
  close $handle
  set handle [open $work/ports.sdc w]
  puts $handle [join $lines \n]
  close $handle
  puts "period [get_property [get_clocks clk] period] ports [llength $lines]"
}
