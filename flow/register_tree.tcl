# Port registers' clock

# Sign-off holds every register on a port path within 5% of the period
# (40.7 ps) of the mean register arrival at every corner, each arrival taken
# midway between early and late. This step aims at 25 ps, which leaves room
# for the drift from its estimate to the extraction. It runs in the clock
# tree stage and again before global routing, after the tree stage's repair
# and the register-file clock gates have moved the arrivals.
# Expects clock_name and mean_arrival from ::clock_arrival::measure. Set
# ::register_tree_estimate to -global_routing where the global router holds
# a route of every net; the step then reroutes the nets that it changes.

if {![info exists ::register_tree_estimate]} {
  set ::register_tree_estimate -placement
}
set port_aim 25e-12

proc estimate_again {} {
  estimate_parasitics $::register_tree_estimate
}

# Open an edit: the global router then follows the changed nets
proc begin_edit {} {
  if {$::register_tree_estimate eq "-global_routing"} {
    global_route -start_incremental
  }
}

# Close an edit: legalize new cells, reroute the changed nets and estimate
proc end_edit {placed} {
  if {$placed} {
    detailed_placement
  }
  if {$::register_tree_estimate eq "-global_routing"} {
    global_route -end_incremental
  }
  estimate_again
}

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

# {instance {least greatest}} offsets from the mean over the corners
proc register_offsets {registers clock_name mean_arrival} {
  sta::worst_slack_cmd max
  set offsets {}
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
    set least 1.0
    set greatest -1.0
    dict for {corner seconds} [dict get $arrivals $clock_name] {
      set offset [expr {$seconds - [dict get $mean_arrival $corner]}]
      set least [expr {min($least, $offset)}]
      set greatest [expr {max($greatest, $offset)}]
    }
    dict set offsets [$inst getName] [list $least $greatest]
  }
  return $offsets
}

# The worst offset of the named registers, signed
proc worst_offset {offsets {names {}}} {
  set worst 0.0
  dict for {name range} $offsets {
    if {[llength $names] && $name ni $names} {
      continue
    }
    foreach offset $range {
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
    }
  }
  return $worst
}

proc measure_ports {registers} {
  upvar clock_name clock_name mean_arrival mean_arrival
  lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
  return [register_offsets $registers $clock_name $mean_arrival]
}

proc report_ports {label offsets} {
  set early 0.0
  set late 0.0
  dict for {name range} $offsets {
    set early [expr {min($early, [lindex $range 0])}]
    set late [expr {max($late, [lindex $range 1])}]
  }
  utl::info FLW 961 [format "%s: %d port registers, %.1f to %.1f ps from the mean arrival" \
    $label [dict size $offsets] [expr {$early * 1e12}] [expr {$late * 1e12}]]
}

# Find the buffer below the delay chain on each register's clock path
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

set block [ord::get_db_block]

# Put back the tree buffers' threshold voltage
# Setup repair swaps clock-tree buffers to SLVT. On gate-220's tree stage it
# swapped 12, eight of them the delay chain of u_output's clock gate, which
# clocked the 40 output data registers 21 ps earlier at SS than this step
# had left them (57.2 ps before the mean). Each goes back to the LVT cell of
# its size; the repair after this step may swap them again.
set restored 0
begin_edit
foreach inst [$block getInsts] {
  if {![regexp {^(BUF\w+)_ASAP7_75t_(SL|R)$} [[$inst getMaster] getName] -> size]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set master [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  if {$master ne "NULL"} {
    $inst swapMaster $master
    incr restored
  }
}
end_edit 0
utl::info FLW 968 "$restored clock-tree buffers back to LVT"

set port_insts [port_registers]
set offsets [measure_ports $port_insts]
report_ports "before" $offsets

# Move the late registers' tree up its delay chain
# The tree builder balances the ungated register tree against the gated
# trees with a chain of delay buffers, and leaves it about one buffer late.
# Each round feeds the entry buffer of the late port registers' tree from
# one delay buffer further up, and is kept only if those registers end up
# closer to the mean.
set bypassed {}
while {1} {
  set late {}
  dict for {name range} $offsets {
    if {[lindex $range 1] > $port_aim} {
      lappend late $name
    }
  }
  set entries [tree_entries [lmap name $late {$block findInst $name}]]
  if {![llength $entries]} {
    break
  }
  set before [worst_offset $offsets $late]
  begin_edit
  set moves {}
  foreach entry $entries {
    lassign $entry buffer delay
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect [[$delay findITerm A] getNet]
    lappend moves [list $input $old_net $delay]
  }
  end_edit 0
  set new_offsets [measure_ports $port_insts]
  if {abs([worst_offset $new_offsets $late]) >= abs($before)} {
    begin_edit
    foreach move $moves {
      lassign $move input old_net delay
      $input disconnect
      $input connect $old_net
    }
    end_edit 0
    set offsets [measure_ports $port_insts]
    break
  }
  foreach move $moves {
    lassign $move input old_net delay
    utl::info FLW 962 [format "fed %s from above %s: late port registers %.1f to %.1f ps" [[$input getInst] getName] \
      [$delay getName] [expr {$before * 1e12}] [expr {[worst_offset $new_offsets $late] * 1e12}]]
    lappend bypassed $delay
  }
  set offsets $new_offsets
}

# Remove delay buffers left without a load
begin_edit
foreach delay [lsort -unique $bypassed] {
  set output_net [[$delay findITerm Y] getNet]
  if {[llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0} {
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
  }
}

# Estimate again after the edits
# Nets left invalid by the removal stop the next repair with EST-0104.
end_edit 0
set offsets [measure_ports $port_insts]

# Hang the remaining late port registers one level up
# A late port register on a gated leaf has no delay chain above it, such as
# u_farrow/u_history/word_write[24].stored[30] at 42.1 ps at SS on the
# global route of gate-220. Its clock pin moves from the leaf onto the net
# that feeds the leaf's buffer, which takes that buffer and the leaf's wire
# off its path alone; a register that does not come closer goes back.
set raised {}
begin_edit
dict for {name range} $offsets {
  if {[lindex $range 1] <= $port_aim} {
    continue
  }
  set iterm [[$block findInst $name] findITerm CLK]
  set leaf [$iterm getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent eq "NULL"} {
    continue
  }
  $iterm disconnect
  $iterm connect $parent
  dict set raised $name [list $leaf $parent [worst_offset $offsets [list $name]]]
}
end_edit 0
if {[dict size $raised]} {
  set new_offsets [measure_ports $port_insts]
  set lowered 0
  begin_edit
  dict for {name entry} $raised {
    lassign $entry leaf parent before
    set after [worst_offset $new_offsets [list $name]]
    if {abs($after) < abs($before)} {
      utl::info FLW 970 [format "%s moved from %s to %s: %.1f to %.1f ps" $name [$leaf getName] [$parent getName] \
        [expr {$before * 1e12}] [expr {$after * 1e12}]]
      continue
    }
    utl::info FLW 970 [format "%s stays on %s: %.1f ps, %.1f ps one level up" $name [$leaf getName] \
      [expr {$before * 1e12}] [expr {$after * 1e12}]]
    set iterm [[$block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect $leaf
    incr lowered
  }
  end_edit 0
  set offsets $new_offsets
  if {$lowered} {
    set offsets [measure_ports $port_insts]
  }
}

# Put early port registers behind a clock buffer of their own
# Their trees end on gated leaves that other registers share, so the
# buffer goes between the leaf and the early port registers alone. It
# stands at their centroid and is sized for their count; a leaf whose
# registers do not come closer to the mean goes back.
set early_leaves {}
dict for {name range} $offsets {
  if {[lindex $range 0] < -$port_aim} {
    set iterm [[$block findInst $name] findITerm CLK]
    dict lappend early_leaves [[$iterm getNet] getName] $name
  }
}
set inserted {}
if {[dict size $early_leaves]} {
  begin_edit
  set index 0
  dict for {leaf_name names} $early_leaves {
    while {[$block findInst clkbuf_port_early_$index] ne "NULL"} {
      incr index
    }
    set count [llength $names]
    set cell [expr {$count <= 8 ? "BUFx4_ASAP7_75t_L" : ($count <= 16 ? "BUFx6f_ASAP7_75t_L" : "BUFx12_ASAP7_75t_L")}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_port_early_$index]
    set net [odb::dbNet_create $block clknet_port_early_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $leaf_name]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach name $names {
      set iterm [[$block findInst $name] findITerm CLK]
      $iterm disconnect
      $iterm connect $net
      lassign [[$block findInst $name] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    dict set inserted $leaf_name [list $buffer $net $names [worst_offset $offsets $names]]
  }
  end_edit 1
  set new_offsets [measure_ports $port_insts]

  # Take back the buffers that did not help
  begin_edit
  dict for {leaf_name entry} $inserted {
    lassign $entry buffer net names before
    set after [worst_offset $new_offsets $names]
    if {abs($after) < abs($before)} {
      utl::info FLW 969 [format "%d early port registers on %s behind %s (%s): %.1f to %.1f ps" [llength $names] $leaf_name \
        [$buffer getName] [[$buffer getMaster] getName] [expr {$before * 1e12}] [expr {$after * 1e12}]]
      continue
    }
    utl::info FLW 969 [format "%d early port registers on %s stay: %.1f ps, %.1f ps behind a buffer" [llength $names] $leaf_name \
      [expr {$before * 1e12}] [expr {$after * 1e12}]]
    set leaf [$block findNet $leaf_name]
    foreach name $names {
      set iterm [[$block findInst $name] findITerm CLK]
      $iterm disconnect
      $iterm connect $leaf
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  end_edit 0
  set offsets [measure_ports $port_insts]
}
report_ports "after" $offsets
dict for {corner seconds} $mean_arrival {
  utl::info FLW 942 [format "mean register clock arrival at %s: %.1f ps" $corner [expr {$seconds * 1e12}]]
}
