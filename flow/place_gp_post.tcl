# After global placement

# Give each tie load its own tie cell again
# The floorplan gives every tie load its own tie cell, but global placement
# first removes the synthesis buffers, and a tie that drove one buffer then
# drives all of that buffer's loads. In run slice-220 one TIELOx1 drove 28
# register-file pins over 60 um at a 470 ps slew.
# The placement stage no longer has the platform's tie settings, so the tie
# cells are taken from the design.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[string match TIE* [$master getName]]} {
    dict set tie_masters [$master getName] $master
  }
}
dict for {cell_name master} $tie_masters {
  set library_name [get_name [get_property [lindex [get_lib_cell $cell_name] 0] library]]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      repair_tie_fanout -separation 0 $library_name/$cell_name/[$mterm getName]
    }
  }
}

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/release_regions.tcl

# Connect the supplies of port, repair and scan buffers
global_connect
