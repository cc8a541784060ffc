# Clock tree completion

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set early 36e-12
set early_limit 30e-12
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

# Measure the tree at both corners
estimate_parasitics -placement
set_propagated_clock [all_clocks]
lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
dict for {corner seconds} $mean_arrival {
  utl::info FLW 942 [format "mean register clock arrival at %s: %.1f ps" $corner [expr {$seconds * 1e12}]]
}

# Collect the ungated tree nets with their arrival at every corner
# The register files take the free-running clock, so the walk from each
# macro's own clock net passes clock buffers only and stops at clock gates.
proc tree_nets {root clock_name} {
  set found {}
  set queue [list $root]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set pin [sta::find_pin [$driver getName /]]
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $arrivals $clock_name]} {
        lassign [$driver getAvgXY] ok x y
        lappend found [list $net [dict get $arrivals $clock_name] $x $y]
      }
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

# Pick the tree net that arrives closest before each corner's limit
# Every picosecond too early costs setup on paths into the macro, and every
# micrometre of wire adds delay, so both count against a candidate.
proc nearest_source {candidates x y limits} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best {}
  foreach candidate $candidates {
    lassign $candidate net arrivals net_x net_y
    set margin 1.0
    dict for {corner limit} $limits {
      if {![dict exists $arrivals $corner]} {
        set margin -1.0
        break
      }
      set margin [expr {min($margin, $limit - [dict get $arrivals $corner])}]
    }
    if {$margin < 0} {
      continue
    }
    set cost [expr {$margin * 1e12 + (abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    if {$best eq "" || $cost < [lindex $best 1]} {
      set best [list $net $cost]
    }
  }
  return [lindex $best 0]
}

proc pin_arrivals {pin_name clock_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock_name]} {
    utl::error FLW 946 "$pin_name has no clock arrival"
  }
  return [dict get $arrivals $clock_name]
}

# Hang each register file on a buffer of its own
# The buffer's input goes on the nearest tree net that clocks the macro at
# least 36 ps before the mean register arrival at every corner, which keeps
# the macro inputs' 50 ps hold off the data path's critical margin. The aim
# is 6 ps above the specification's 30 ps, because the picked arrival missed
# it by 0.9 ps at FF in run grid-220. The first pick assumes 12 ps for the
# buffer and its load. Later rounds use the delay measured from the tree net
# to the macro pin.
set dbu [$block getDbUnitsPerMicron]
set buffers {}
foreach macro_name [dict keys $::macro_clock_nets] {
  set macro [$block findInst $macro_name]
  lassign [[$macro findITerm rclk] getAvgXY] found pin_x pin_y
  set candidates [tree_nets [$block findNet [dict get $::macro_clock_nets $macro_name]] $clock_name]
  set limits [dict map {corner seconds} $mean_arrival {expr {$seconds - $early - 12e-12}}]
  set source_net [nearest_source $candidates $pin_x $pin_y $limits]
  if {$source_net eq ""} {
    utl::error FLW 943 "no tree net clocks $macro_name early enough"
  }
  set name [string map {/ _ \\ "" \[ _ \] _} $macro_name]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_$name]
  # The buffer stands 2.5 um out from the macro's pin edge: the west edge
  # unmirrored, the east edge for a mirrored (MY) macro.
  set macro_box [$macro getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    $buffer setLocation [expr {[$macro_box xMax] + round(2.5 * $dbu) - [$buffer_master getWidth]}] $pin_y
  } else {
    $buffer setLocation [expr {[$macro_box xMin] - round(2.5 * $dbu)}] $pin_y
  }
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  set macro_net [odb::dbNet_create $block clknet_$name]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  foreach pin {rclk wclk} {
    [$macro findITerm $pin] connect $macro_net
  }
  dict set buffers $macro_name [list $buffer $candidates $pin_x $pin_y]
}
detailed_placement
estimate_parasitics -placement

for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  dict for {macro_name entry} $buffers {
    lassign $entry buffer candidates pin_x pin_y
    set input [$buffer findITerm A]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      set source_pin [[lindex [[$input getNet] getBTerms] 0] getName]
    } else {
      set source_pin [$driver getName /]
    }
    set source_arrivals [pin_arrivals $source_pin $clock_name]
    set macro_arrivals [pin_arrivals "$macro_name/rclk" $clock_name]
    set short 0
    set limits {}
    dict for {corner seconds} $macro_arrivals {
      set lead [expr {[dict get $mean_arrival $corner] - $seconds}]
      if {$lead < $early} {
        set short 1
      }
      set delay [expr {$seconds - [dict get $source_arrivals $corner]}]
      dict set limits $corner [expr {[dict get $mean_arrival $corner] - $early - $delay - 2e-12}]
    }
    if {!$short} {
      continue
    }
    set source_net [nearest_source $candidates $pin_x $pin_y $limits]
    if {$source_net eq ""} {
      utl::warn FLW 948 "no tree net clocks $macro_name early enough"
      continue
    }
    $input disconnect
    $input connect $source_net
    incr moved
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}

# Report macro clock arrival against the registers
dict for {macro_name entry} $buffers {
  set source_name [[[[lindex $entry 0] findITerm A] getNet] getName]
  dict for {corner seconds} [pin_arrivals "$macro_name/rclk" $clock_name] {
    set lead [expr {([dict get $mean_arrival $corner] - $seconds) * 1e12}]
    utl::info FLW 945 [format "%s clocked %.1f ps before the registers at %s, from %s" $macro_name $lead $corner $source_name]
    if {$lead < $early_limit * 1e12} {
      utl::warn FLW 947 [format "%s is clocked only %.1f ps early at %s" $macro_name $lead $corner]
    }
  }
}

# Repair the clock nets
repair_clock_nets
estimate_parasitics -placement

# Upsize clock drivers over 80% of the clock-path limit
# The SDC limits clock transitions to 80 ps, and extraction reads clock
# slews above the placement estimate, so each driver is held to 64 ps at SS.
set clock_sizes {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
for {set round 1} {$round <= 3} {incr round} {
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master_name [[[$driver getInst] getMaster] getName]
    set size [lsearch -exact $clock_sizes $master_name]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} {
      continue
    }
    set worst 0.0
    foreach iterm [$net getITerms] {
      set slew [get_property [sta::find_pin [$iterm getName /]] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > 64.0} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
      utl::info FLW 949 [format "upsized %s to %s for %.1f ps on %s" [[$driver getInst] getName] [lindex $clock_sizes [expr {$size + 1}]] $worst [$net getName]]
      incr upsized
    }
  }
  if {!$upsized} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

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
