# Register tree entry

# Move the register tree up its delay chain
# The tree builder balances the ungated register tree against the gated
# trees with a chain of delay buffers, and leaves it about one buffer late.
# The registers on port paths sit on that tree, and sign-off holds them
# within 5% of the period (40.7 ps) of the mean register arrival at every
# corner. Each round feeds the tree's entry buffer from one delay buffer
# further up, and is kept only if the port registers end up closer to the
# mean. Expects clock_name and mean_arrival from ::clock_arrival::measure.

proc port_registers {} {
  set found {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk scan_en}} {
      continue
    }
    foreach path_end [find_timing_paths -from $port -group_path_count 1000 -endpoint_path_count 1 -path_delay max] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end endpoint]]]
      dict set found [$inst getName] $inst
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach path_end [find_timing_paths -to $port -group_path_count 1000 -endpoint_path_count 1000 -path_delay max] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end startpoint]]]
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

proc register_offset {registers clock_name mean_arrival} {
  sta::worst_slack_cmd max
  set worst 0.0
  foreach inst $registers {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$iterm getName /]]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals $clock_name]} {
      continue
    }
    dict for {corner seconds} [dict get $arrivals $clock_name] {
      set offset [expr {$seconds - [dict get $mean_arrival $corner]}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  return $worst
}

# Find the buffer below the delay chain on each port register's clock path
proc tree_entries {registers} {
  set entries {}
  foreach inst $registers {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      set input_net [[$buffer findITerm A] getNet]
      set upstream [$input_net getFirstOutput]
      if {$upstream ne "NULL" && [string match delaybuf* [[$upstream getInst] getName]]} {
        dict set entries [$buffer getName] [list $buffer [$upstream getInst]]
        break
      }
      set net $input_net
    }
  }
  return [dict values $entries]
}

set port_insts [port_registers]
set offset [register_offset $port_insts $clock_name $mean_arrival]
utl::info FLW 961 [format "%d port registers, worst %.1f ps from the mean arrival" [llength $port_insts] [expr {$offset * 1e12}]]
set bypassed {}
while {$offset > 0} {
  set entries [tree_entries $port_insts]
  if {![llength $entries]} {
    break
  }
  set moves {}
  foreach entry $entries {
    lassign $entry buffer delay
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    set new_net [[$delay findITerm A] getNet]
    $input disconnect
    $input connect $new_net
    lappend moves [list $input $old_net $delay]
  }
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] clock_name register_pins new_mean
  set new_offset [register_offset $port_insts $clock_name $new_mean]
  if {abs($new_offset) >= abs($offset)} {
    foreach move $moves {
      lassign $move input old_net delay
      $input disconnect
      $input connect $old_net
    }
    estimate_parasitics -placement
    break
  }
  foreach move $moves {
    lassign $move input old_net delay
    utl::info FLW 962 "fed [[$input getInst] getName] from above [$delay getName]"
    lappend bypassed $delay
  }
  set offset $new_offset
  set mean_arrival $new_mean
}

# Remove delay buffers left without a load
foreach delay [lsort -unique $bypassed] {
  set output_net [[$delay findITerm Y] getNet]
  if {[llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
  }
}

# Estimate again after the edits
# Nets left invalid by the removal stop the next repair with EST-0104.
estimate_parasitics -placement
utl::info FLW 963 [format "port registers worst %.1f ps from the mean arrival" [expr {$offset * 1e12}]]
dict for {corner seconds} $mean_arrival {
  utl::info FLW 942 [format "mean register clock arrival at %s: %.1f ps" $corner [expr {$seconds * 1e12}]]
}
