# Pasilla-CHZ pin sides

proc port_names {pattern} {
  return [lmap port [get_ports $pattern] {get_full_name $port}]
}

# Put the input stream on the west edge
set_io_pin_constraint -region left:* -pin_names [port_names s_axis_*]

# Put the output stream on the east edge
set_io_pin_constraint -region right:* -pin_names [port_names m_axis_*]

# Put clock, reset and scan in the middle of the south edge
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set south_pins [concat [port_names clk] [port_names rst_n] [port_names scan_en] [port_names scan_in*] [port_names scan_out*]]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - 12.0}] [expr {$middle + 12.0}]] -pin_names $south_pins
