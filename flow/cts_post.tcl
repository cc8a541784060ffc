# Clock tree completion

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source /opt/signoff/sdc.tcl

# Register-file clock gates
# Each macro pin is clocked through its own gate beside the pin, and both
# gates of a macro hang on a BUFx12f of their own beside them. The buffers
# are fed through one bank buffer from the trunk, so that the macro pins
# lead the flops by about one tree stage: fed from the quadrants, as the
# branches are, they led by 19.4 to 30.7 ps at FF in trial e of
# runs/clock-220.rst. The register files
# need 30 ps of lead at FF for their 50 ps hold requirement; every
# picosecond of lead beyond that costs setup on paths into the macro.
set early_limit 30e-12
set late_limit 50e-12
set gate_sizes {ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_L}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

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

proc pin_arrivals {pin_name clock_name} {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $pin_name]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals $clock_name]} {
    utl::error FLW 946 "$pin_name has no clock arrival"
  }
  return [dict get $arrivals $clock_name]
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
    clock_tree::estimate
  }
  if {$resized} {
    detailed_placement
    clock_tree::estimate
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

# Feed the macros' buffers through a bank buffer from the trunk
# Hung on the trunk net itself, the eight buffers' branches to the north
# edge took the trunk's loads to 191.8 ps of slew at SS (trial f of
# runs/clock-220.rst); the bank buffer carries them instead, in the
# quadrant buffers' place.
set centre [clock_tree::centroid [lmap entry [dict values $buffers] {list [lindex $entry 1] [lindex $entry 2] {}}]]
set bank [clock_tree::cell BUFx24_ASAP7_75t_L clkbuf_ram_bank {*}$centre Y]
[$bank findITerm A] connect [[[$block findInst clkbuf_trunk] findITerm Y] getNet]
assign_ndr -ndr clock_double_spacing -net [[[$bank findITerm Y] getNet] getName]
dict for {macro_name entry} $buffers {
  lassign $entry buffer x y
  [$buffer findITerm A] connect [clock_tree::output_net $bank]
  lappend clock_tree::created $buffer
}
detailed_placement

# Size and balance the tree
set_propagated_clock [all_clocks]
clock_tree::estimate
size_gates $gates $gate_sizes
clock_tree::size $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_TREE_SLEW)
clock_tree::balance $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_TREE_SLEW) [expr {$::env(CLOCK_BALANCE_PS) * 1e-12}] 3
clock_tree::repair_slew $::env(CLOCK_LEAF_SLEW) $::env(CLOCK_TREE_SLEW)
detailed_placement
clock_tree::estimate
clock_tree::report

# Restitch the scan chains by clock leaf
source $::env(FLOW_DIR)/scan_restitch.tcl
clock_tree::estimate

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
clock_tree::estimate

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Stop on any clock pin left on no net
source $::env(FLOW_DIR)/clock_pins.tcl
clock_pins::check $block
