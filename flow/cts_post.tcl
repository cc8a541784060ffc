# Clock tree completion

set block [ord::get_db_block]
source /opt/signoff/sdc.tcl

# Buffer the clock port at its pin
# The port's BUFx2 driver would otherwise drive the whole wire to the root
# and the first delay buffer, over the clock-path transition limit at SS.
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_port_clk]
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
$port_buffer setLocation [expr {max([$core xMin], ([$pin_box xMin] + [$pin_box xMax]) / 2 - round(0.5 * $dbu))}] [expr {[$core yMin] + round(0.27 * $dbu)}]
$port_buffer setPlacementStatus PLACED
set root_net [odb::dbNet_create $block clknet_port_clk]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
detailed_placement

# Reconnect clock pins that the tree builder left unconnected
# Such a pin goes on the nearest leaf of the ungated tree, which carries the
# same clock; the register-file gates come back on the tree further down
# (flow/clock_pins.tcl).
source $::env(FLOW_DIR)/clock_pins.tcl
clock_pins::reconnect $block $root_net $::ram_clock_gates

# Fold the root buffer of the word gates' trees into the gate
# The builder hangs one BUFx12 right after each clock gate and four leaf
# buffers under it. The 48 Farrow history word gates share one address
# decoder, and the 16 output FIFO entry gates one write pointer, so the
# placer sets each group side by side, and their 64 root buffers and
# double-spaced root nets with them. In run gfix-220 detailed routing kept
# 289 markers in a 6 x 9 um box over the word gates and 246 in a 4 x 6 um
# box at the entry gates' trees after eight passes (runs/gfix-220.rst).
# Each of these gates drives its leaf buffers itself here: the root
# buffer and its net go, the gate is sized for slew below, and the gate's
# net drops the double-spacing rule, since it toggles only on its word's
# write cycles. A gated flop then arrives one buffer earlier, where these
# were the tree's latest (89 ps after the mean at SS in gfix-220).
set folded_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] ||
      ![regexp {^(u_farrow/u_history/word_write|u_output/entry)\\?\[} [$inst getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::warn FLW 993 "[$inst getName] drives [llength $loads] loads, not one tree buffer; not folded"
    continue
  }
  set root_buffer [[lindex $loads 0] getInst]
  set root_net [[$root_buffer findITerm Y] getNet]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    $iterm connect $gated_net
  }
  odb::dbInst_destroy $root_buffer
  odb::dbNet_destroy $root_net
  if {[$gated_net getNonDefaultRule] ne "NULL"} {
    $gated_net setNonDefaultRule NULL
  }
  lappend folded_gates $inst
}
utl::info FLW 994 "folded the root buffer of [llength $folded_gates] word and entry gate trees into their gates"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set fold_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
for {set round 1} {$round < [llength $fold_sizes]} {incr round} {
  set changed 0
  foreach gate $folded_gates {
    set size [lsearch -exact $fold_sizes [[$gate getMaster] getName]]
    if {$size < 0 || $size == [llength $fold_sizes] - 1} {
      continue
    }
    set worst 0.0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set slew [get_property [sta::find_pin [$iterm getName /]] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > 64.0} {
      $gate swapMaster [[ord::get_db] findMaster [lindex $fold_sizes [expr {$size + 1}]]]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
}
set fold_counts {}
foreach gate $folded_gates {
  dict incr fold_counts [[$gate getMaster] getName]
}
utl::info FLW 995 "folded gates by size: $fold_counts"
detailed_placement

# Measure the tree at both corners
estimate_parasitics -placement
set_propagated_clock [all_clocks]
lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
dict for {corner seconds} $mean_arrival {
  utl::info FLW 942 [format "mean register clock arrival at %s: %.1f ps" $corner [expr {$seconds * 1e12}]]
}

# Repair the clock nets
repair_clock_nets
estimate_parasitics -placement

# Upsize clock drivers over 80% of the clock-path limit
# The SDC limits clock transitions to 80 ps, and extraction reads clock
# slews above the placement estimate, so each driver is held to 64 ps at SS.
# This runs again once the register-file clock gates are on their tree nets.
set clock_sizes {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [get_property [sta::find_pin [$iterm getName /]] slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

proc upsize_clock_drivers {sizes} {
  for {set round 1} {$round <= 3} {incr round} {
    set upsized 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set size [lsearch -exact $sizes [[[$driver getInst] getMaster] getName]]
      if {$size < 0 || $size == [llength $sizes] - 1} {
        continue
      }
      set worst [worst_load_slew $net]
      if {$worst > 64.0} {
        set master_name [lindex $sizes [expr {$size + 1}]]
        [$driver getInst] swapMaster [[ord::get_db] findMaster $master_name]
        utl::info FLW 949 [format "upsized %s to %s for %.1f ps on %s" [[$driver getInst] getName] $master_name $worst [$net getName]]
        incr upsized
      }
    }
    if {!$upsized} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
upsize_clock_drivers $clock_sizes

# Buffer the far loads of clock nets that sizing cannot hold
# A net still over 64 ps with a BUFx24 or a clock gate as its driver is
# limited by its wire, such as a branch of the register tree that also
# clocks one flop 77 um away (run slice-220). Loads more than twice the
# median distance from the driver, and more than 20 um from it, get a buffer
# of their own halfway between the driver and their centroid, which splits
# the long wire in two. Where no load stands out, the loads are halved along
# the longer side of their box and the farther half is buffered.
proc centroid {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 1]}]
    set sum_y [expr {$sum_y + [lindex $load 2]}]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

set far_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  set size [lsearch -exact $clock_sizes [$driver_master getName]]
  if {$size >= 0 && $size < [llength $clock_sizes] - 1} {
    continue
  }
  if {[dict exists $::ram_clock_gates [[$driver getInst] getName]]} {
    continue
  }
  set worst 0.0
  set loads {}
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set slew [get_property [sta::find_pin [$iterm getName /]] slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] $x $y [$iterm getName /]]
  }
  if {$worst <= 64.0 || $loads eq {}} {
    continue
  }
  set distances [lsort -real [lmap load $loads {lindex $load 0}]]
  set limit [expr {max(20.0, 2.0 * [lindex $distances [expr {[llength $distances] / 2}]])}]
  set far {}
  foreach load $loads {
    if {[lindex $load 0] > $limit} {
      lappend far $load
    }
  }

  # Halve the loads where none stands out
  if {$far eq {} && [llength $loads] >= 2} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set far [lrange $sorted $half end]
    lassign [centroid $far] x y
    lassign [centroid [lrange $sorted 0 [expr {$half - 1}]]] near_x near_y
    if {abs($near_x - $driver_x) + abs($near_y - $driver_y) > abs($x - $driver_x) + abs($y - $driver_y)} {
      set far [lrange $sorted 0 [expr {$half - 1}]]
    }
    set limit 0.0
  } elseif {$far eq {} && [lindex $distances 0] > 20.0} {
    set far $loads
  }
  if {$far eq {}} {
    utl::warn FLW 976 [format "%s stays at %.1f ps with its loads within 20 um" [$net getName] $worst]
    continue
  }
  lassign [centroid $far] x y
  set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
  set name [$net getName]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $name -load_pins [lmap load $far {sta::find_pin [lindex $load 3]}] \
    -location $location -buffer_name clkbuf_far_$far_buffers -net_name clknet_far_$far_buffers
  [[$block findITerm [lindex $far 0 3]] getNet] setSigType CLOCK
  utl::info FLW 977 [format "buffered %d of %d loads of %s beyond %.1f um at %.1f %.1f, %.1f ps before" \
    [llength $far] [llength $loads] $name $limit {*}$location $worst]
  incr far_buffers
}
if {$far_buffers} {
  detailed_placement
  estimate_parasitics -placement
}

# Restitch the scan chains by clock leaf
source $::env(FLOW_DIR)/scan_restitch.tcl
estimate_parasitics -placement

# Move the register tree up its delay chain before the repair
# Moved after the hold repair, as in run grid-220, it took back hold that
# the repair had given the hops into the gated subtrees.
lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
source $::env(FLOW_DIR)/register_tree.tcl
estimate_parasitics -placement

# Register-file clock gates
# Each macro pin is clocked through its own gate beside the pin, and both
# gates of a macro hang on a clock buffer of their own. Hung straight on
# the tree (tried on tw-220's placement with the gates added), the gates
# needed tree nets 40 to 150 um away, and their wires and 11 fF of clock
# pins took the tree drivers to 100 to 175 ps of slew at SS even as BUFx24,
# and moved the nets' other loads with every pick. The buffer stands
# midway between the gates and the tree net, and its input goes on the tree
# net that clocks the macro pins at least 36 ps before the mean register
# arrival at every corner, and no more than 50 ps at the corner with the
# least lead. The aim is 6 ps above the specification's 30 ps, because the
# picked arrival missed it by 0.9 ps at FF in run grid-220. The lead at the
# other corner follows at about the ratio of the corners' tree delays;
# every picosecond of lead beyond the aim costs setup on paths into the
# macro.
set early 36e-12
set early_limit 30e-12
set late_limit 50e-12
set gate_sizes {ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_L}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

proc pin_arrivals {pin_name clock_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock_name]} {
    utl::error FLW 946 "$pin_name has no clock arrival"
  }
  return [dict get $arrivals $clock_name]
}

# Collect the ungated tree nets
# The walk from the gates' own clock net passes clock buffers only and
# stops at the design's other clock gates.
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    if {[$net getFirstOutput] ne "NULL"} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $found
}

# Find the pin of a net nearest to a point, other than the given buffer's
# The buffer joins a tree net's wire near that pin, so the pin's arrival
# stands for the tree's arrival at the buffer, and its distance for the
# wire from there to the gates.
proc nearest_pin {net x y skip} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set nearest {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set distance [expr {(abs($pin_x - $x) + abs($pin_y - $y)) / double($dbu)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list [$iterm getName /] $distance $pin_x $pin_y]
    }
  }
  return $nearest
}

# Predict a macro's lead on each candidate net, and pick the nearest above the aim
# The delay from a tree net to the macro pins is the one measured on the
# macro's present net, corrected for the length of the new wire at 0.07% of
# the mean register arrival per micrometre (about 0.17 ps/um at FF and
# 0.3 ps/um at SS, read from gates hung 57 and 63 um from their nets).
# Every picosecond beyond the aim, every micrometre of wire and every other
# register file already on a net count against it.
proc pick_source {candidates buffer x y delays distance mean_arrival aim clock_name} {
  set best {}
  foreach net $candidates {
    lassign [nearest_pin $net $x $y $buffer] pin_name new_distance pin_x pin_y
    if {$pin_name eq ""} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
    if {![dict exists $arrivals $clock_name]} {
      continue
    }
    set least 1.0
    dict for {corner mean} $mean_arrival {
      set delay [expr {[dict get $delays $corner] + 7e-4 * $mean * ($new_distance - $distance)}]
      set least [expr {min($least, $mean - [dict get $arrivals $clock_name $corner] - $delay)}]
    }
    if {$least < $aim} {
      continue
    }
    set shared 0
    foreach iterm [$net getITerms] {
      if {[string match clkbuf_ram_* [[$iterm getInst] getName]] && [$iterm getInst] ne $buffer} {
        incr shared
      }
    }
    set cost [expr {($least - $aim) * 1e12 + $new_distance + 10.0 * $shared}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost $pin_x $pin_y]
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [list [lindex $best 0] [lindex $best 2] [lindex $best 3]]
}

# Size each gate for the slew at its macro pin
# The 25 fF pin gave ICGx1 329 ps at SS, and ICGx4 reads about 95 ps from
# the Liberty table, so each gate steps up the list until its output and
# the macro pin stay within 64 ps at SS. The gates are legalised once at the
# end.
proc size_gates {gates sizes} {
  set resized 0
  for {set round 1} {$round <= [llength $sizes]} {incr round} {
    set changed 0
    foreach gate $gates {
      set size [lsearch -exact $sizes [[$gate getMaster] getName]]
      if {$size < 0 || $size == [llength $sizes] - 1} {
        continue
      }
      set worst [worst_load_slew [[$gate findITerm GCLK] getNet]]
      if {$worst > 64.0} {
        set master_name [lindex $sizes [expr {$size + 1}]]
        $gate swapMaster [[ord::get_db] findMaster $master_name]
        utl::info FLW 964 [format "resized %s to %s for %.1f ps" [$gate getName] $master_name $worst]
        incr changed
      }
    }
    if {!$changed} {
      break
    }
    incr resized $changed
    estimate_parasitics -placement
  }
  if {$resized} {
    detailed_placement
    estimate_parasitics -placement
  }
}

# Place each gate beside its macro pin
# The gate stands 2.5 um out from the macro's pin edge: the west edge
# unmirrored, the east edge for a mirrored (MY) macro. The write gate goes
# one row lower, since the two pins are 0.1 um apart. Each macro's buffer
# starts beside its gates and drives both gates' CLK.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macro_gates {}
dict for {gate_name entry} $::ram_clock_gates {
  lassign $entry macro_name pin_name root_name
  set gate [$block findInst $gate_name]
  set macro [$block findInst $macro_name]
  lassign [[$macro findITerm $pin_name] getAvgXY] found pin_x pin_y
  set macro_box [$macro getBBox]
  set y [expr {$pin_name eq "wclk" ? $pin_y - $row_height : $pin_y}]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    $gate setLocation [expr {[$macro_box xMax] + round(2.5 * $dbu) - [[$gate getMaster] getWidth]}] $y
  } else {
    $gate setLocation [expr {[$macro_box xMin] - round(2.5 * $dbu)}] $y
  }
  $gate setPlacementStatus PLACED
  dict lappend macro_gates $macro_name $gate
}
set gates [concat {*}[dict values $macro_gates]]
set buffers {}
dict for {macro_name pair} $macro_gates {
  set name ram_[string map {/ _ \\ "" \[ _ \] _} $macro_name]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach gate $pair {
    [$gate findITerm CLK] connect $net
  }
  lassign [[[lindex $pair 0] findITerm CLK] getAvgXY] found x y
  $buffer setLocation $x [expr {$y - $row_height}]
  $buffer setPlacementStatus PLACED
  dict set buffers $macro_name [list $buffer $x $y]
}
detailed_placement
estimate_parasitics -placement

# Rank measured leads: in the aim's window first, then at least 30 ps, then over the bound
proc best_measured {measured aim limit bound} {
  set best {}
  dict for {net_name least} $measured {
    if {$least >= $aim && $least <= $bound} {
      set rank [list 0 [expr {$least - $aim}]]
    } elseif {$least >= $limit && $least < $aim} {
      set rank [list 1 [expr {$aim - $least}]]
    } elseif {$least > $bound} {
      set rank [list 2 [expr {$least - $bound}]]
    } else {
      set rank [list 3 [expr {$limit - $least}]]
    }
    if {$best eq "" || [lindex $rank 0] < [lindex $best 1 0] ||
        ([lindex $rank 0] == [lindex $best 1 0] && [lindex $rank 1] < [lindex $best 1 1])} {
      set best [list $net_name $rank]
    }
  }
  return [lindex $best 0]
}

# Hang each macro's buffer on a tree net chosen on its delay
# The first pick takes the buffer, gate and wire to be 20% of the mean
# register arrival (the gate alone measured 34 ps at FF and 55 ps at SS).
# Each later round measures the delay from the tree to each macro pin,
# moves the macros whose least lead lies outside 36 to 50 ps, and sizes the
# gates and the clock drivers for slew again. A macro whose pick is a net it
# was measured on before goes back to the best net it was measured on: on
# the p11 placement tap_ram[3] otherwise went back and forth between 35.4
# and 54.4 ps.
lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
set candidates {}
dict for {macro_name pair} $macro_gates {
  set root_name [lindex [dict get $::ram_clock_gates [[lindex $pair 0] getName]] 2]
  if {![dict exists $candidates $root_name]} {
    dict set candidates $root_name [tree_nets [$block findNet $root_name]]
  }
}
set history {}
for {set round 0} {$round <= 4} {incr round} {
  set moved 0
  dict for {macro_name pair} $macro_gates {
    lassign [dict get $buffers $macro_name] buffer x y
    set input [$buffer findITerm A]
    if {$round == 0} {
      set delays [dict map {corner seconds} $mean_arrival {expr {0.2 * $seconds}}]
      set distance 0.0
    } else {

      # Measure the delay from the present net's nearest pin to the later macro pin
      lassign [nearest_pin [$input getNet] $x $y $buffer] near_pin distance
      set near_arrivals [pin_arrivals $near_pin $clock_name]
      set delays {}
      set least 1.0
      foreach gate $pair {
        set pin_name [lindex [dict get $::ram_clock_gates [$gate getName]] 1]
        dict for {corner seconds} [pin_arrivals $macro_name/$pin_name $clock_name] {
          set delay [expr {$seconds - [dict get $near_arrivals $corner]}]
          if {![dict exists $delays $corner] || $delay > [dict get $delays $corner]} {
            dict set delays $corner $delay
          }
          set least [expr {min($least, [dict get $mean_arrival $corner] - $seconds)}]
        }
      }
      dict set history $macro_name [[$input getNet] getName] $least
      if {$least >= $early && $least <= $late_limit} {
        continue
      }
    }
    set root_name [lindex [dict get $::ram_clock_gates [[lindex $pair 0] getName]] 2]
    lassign [pick_source [dict get $candidates $root_name] $buffer $x $y $delays $distance $mean_arrival $early $clock_name] \
      source_net source_x source_y
    if {$source_net eq ""} {
      utl::warn FLW 948 "no tree net clocks $macro_name early enough"
      continue
    }
    if {[dict exists $history $macro_name [$source_net getName]]} {
      set source_net [$block findNet [best_measured [dict get $history $macro_name] $early $early_limit $late_limit]]
      lassign [nearest_pin $source_net $x $y $buffer] near_pin near_distance source_x source_y
    }
    set old_net [$input getNet]
    if {$source_net eq $old_net} {
      continue
    }
    if {$old_net eq "NULL"} {
      utl::info FLW 944 [format "round %d: %s on %s" $round $macro_name [$source_net getName]]
    } else {
      utl::info FLW 944 [format "round %d: %s at %.1f ps moves from %s to %s" $round $macro_name \
        [expr {$least * 1e12}] [$old_net getName] [$source_net getName]]
      $input disconnect
    }
    $input connect $source_net
    $buffer setLocation [expr {round(($x + $source_x) / 2.0)}] [expr {round(($y + $source_y) / 2.0)}]
    incr moved
  }
  if {!$moved} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  size_gates $gates $gate_sizes
  upsize_clock_drivers $clock_sizes
  lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
}

# Report the register-file clock lead and slew
lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
dict for {corner seconds} $mean_arrival {
  utl::info FLW 942 [format "mean register clock arrival at %s: %.1f ps" $corner [expr {$seconds * 1e12}]]
}
foreach gate $gates {
  lassign [dict get $::ram_clock_gates [$gate getName]] macro_name pin_name root_name
  set buffer [[[$gate findITerm CLK] getNet] getFirstOutput]
  set source_name "[[$buffer getInst] getName] on [[[[$buffer getInst] findITerm A] getNet] getName]"
  set leads {}
  dict for {corner seconds} [pin_arrivals $macro_name/$pin_name $clock_name] {
    set lead [expr {([dict get $mean_arrival $corner] - $seconds) * 1e12}]
    lappend leads $lead
    utl::info FLW 945 [format "%s/%s clocked %.1f ps before the registers at %s, through %s from %s" \
      $macro_name $pin_name $lead $corner [[$gate getMaster] getName] $source_name]
  }
  set least [tcl::mathfunc::min {*}$leads]
  if {$least < $early_limit * 1e12} {
    utl::warn FLW 947 [format "%s/%s is clocked only %.1f ps early" $macro_name $pin_name $least]
  } elseif {$least > $late_limit * 1e12} {
    utl::warn FLW 966 [format "%s/%s is clocked %.1f ps early, over the %.0f ps bound" $macro_name $pin_name $least [expr {$late_limit * 1e12}]]
  }
  set clock_slew [get_property [sta::find_pin [$gate getName]/CLK] slew_max]
  set gated_slew [worst_load_slew [[$gate findITerm GCLK] getNet]]
  utl::info FLW 965 [format "%s slew %.1f ps at CLK, %.1f ps at GCLK and %s" [$gate getName] $clock_slew $gated_slew $pin_name]
  if {max($clock_slew, $gated_slew) > 64.0} {
    utl::warn FLW 967 [format "%s is over 64 ps of slew" [$gate getName]]
  }
}

# Read the constraints again on the built tree
# Port budgets then count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Stop on any clock pin left on no net
clock_pins::check $block
