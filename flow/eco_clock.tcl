# Clock tree in the routed-database ECO

# Sign-off holds every register on a port path within 5% of the period
# (40.7 ps) of the mean register clock arrival, at every corner, with each
# arrival taken midway between early and late. Up to release 1.0 the first
# ECO round measured the port registers on the base run's extraction and
# moved their clock leaves (a clock step). In run fold-220, sign-off read
# the base layout without it at 33.8 ps at SS, 25.1 at TT and 20.5 at FF,
# with no hold miss at an input port, so the step is gone: the first round
# only reports the port registers' offsets (port_register_pins, offsets,
# report). The later rounds repair the tree's slew (repair_sink_slew,
# repair_tree_slew).
# Expects the design loaded with both corners and the extraction read, and
# flow/eco_lib.tcl sourced.

source $::env(FLOW_DIR)/clock_walk.tcl

namespace eval eco_clock {
  variable changed_nets {}
}

# Give each changed clock net a wire capacitance
# A net whose pins change loses its extracted parasitics, and the timer
# would then see it without wire.
proc eco_clock::estimate_changed_nets {} {
  variable changed_nets
  set block [ord::get_db_block]
  foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    lassign [eco_lib::wire_estimate $net] length farads
    set pin [sta::find_pin [[lindex [$net getITerms] 0] getName /]]
    set_load [sta::format_capacitance $farads 6] [get_nets -of_objects $pin]
    utl::info FLW 986 [format "changed clock net %s: %.1f um of pins' half-perimeter, %.2f fF of wire" \
      $name $length [expr {$farads * 1e15}]]
  }
}

# Clock pins of the registers on paths from the inputs and to the outputs
# The clock and the scan enable start no data path of their own.
proc eco_clock::port_register_pins {} {
  set pins [dict create]
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in {clk scan_en}} {
      continue
    }
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set inst [get_cells -of_objects [get_property $path_end endpoint]]
      dict set pins [get_full_name $inst] [get_pins -of_objects $inst -filter "is_clock"]
    }
  }
  foreach port [get_ports -filter "direction == output"] {
    foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 1000 -endpoint_path_count 1000] {
      set start [get_property $path_end startpoint]
      if {[get_property $start is_port]} {
        continue
      }
      set inst [get_cells -of_objects $start]
      dict set pins [get_full_name $inst] [get_pins -of_objects $inst -filter "is_clock"]
    }
  }
  return [dict values $pins]
}

# Move register clock pins over the clock slew limit onto a leaf
# Sign-off holds every register's clock pin to 60 ps of slew at the typical
# corner (signoff 1.6d's clock_slew_ps for asap7); the SDC's clock-path limit
# of 80 ps, which the flow repairs to, is looser. In run fold-220 the tree
# builder left one flop (u_samples/frames_seen[1]) on a branch net,
# clknet_4_5_0_clk_regs, 47 um from its BUFx24: 60.4 ps at TT in sign-off,
# the only register over the limit, and 63.1 ps at SS. The ECO loads the slow
# and fast corners, and a clock pin's slew is at least as high at SS as at
# TT, so pins are held to the limit at the slow corner. A pin over it moves
# to the output net of the nearest clock buffer that its own net feeds, one
# buffer later on the same branch, if that buffer stands within reach (um) of
# the pin; the timing repair that follows sees the new arrival. A pin on a
# leaf (no buffer on its net) is reported and left: on the same layout two
# history word flops on their gates' leaves read 61.0 and 63.8 ps at SS, and
# under 60 ps at TT in sign-off. A farther buffer would add its wire back:
# at a limit of 34 ps, the nearest buffer on a clock gate's net was a delay
# buffer 72 um away.
proc eco_clock::repair_sink_slew {limit_ps {reach 20.0}} {
  variable changed_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [sta::time_ui_sta $limit_ps]
  set over 0
  set moved 0
  foreach pin [get_pins -hierarchical -filter "is_clock" *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] || ![[$inst getMaster] isCore]} {
      continue
    }
    set slew [sta::time_ui_sta [get_property $pin slew_max]]
    if {$slew <= $limit} {
      continue
    }
    incr over
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    set nearest NULL
    set distance 0
    foreach load [$net getITerms] {
      set buffer [$load getInst]
      if {![$load isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set here [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
      if {$nearest eq "NULL" || $here < $distance} {
        set nearest $buffer
        set distance $here
      }
    }
    set leaf [expr {$nearest eq "NULL" || $distance > $reach ? "NULL" : [[$nearest findITerm Y] getNet]}]
    if {$leaf eq "NULL"} {
      utl::warn FLW 988 [format "clock pin %s: %.1f ps at the slow corner on %s, no clock buffer on its net within %.0f um to move it to" \
        [get_full_name $pin] [expr {$slew * 1e12}] [$net getName] $reach]
      continue
    }
    lappend changed_nets [$net getName] [$leaf getName]
    $iterm disconnect
    $iterm connect $leaf
    incr moved
    utl::info FLW 997 [format "clock pin %s: %.1f ps at the slow corner on %s, moved to %s of %s, %.1f um away" \
      [get_full_name $pin] [expr {$slew * 1e12}] [$net getName] [$leaf getName] [$nearest getName] $distance]
  }
  utl::info FLW 998 "clock pins over $limit_ps ps of slew at the slow corner: $over, moved onto a leaf: $moved"
  if {$moved} {
    estimate_changed_nets
  }
  return $moved
}

# Buffer the far loads of clock nets over the clock-path slew limit
# The SDC limits every clock-path transition to 80 ps, and the project's own
# check (scripts/clock_slew.tcl) reads it at every pin of the tree. In run
# fold-220 the word gate u_farrow/u_history/word_write[35].u_cg (an ICGx5,
# the largest plain gate) drove two leaf buffers 14 and 23 um away and a
# far-load buffer: 84.8 and 86.7 ps at the two leaf buffers' inputs at SS on
# the flow's extraction of the second ECO round, the only pins over the
# limit (43.2 and 16.1 ps with this repair, on the same extraction). A net's loads over the limit get a clock buffer of their own, placed
# at their centroid (the ECO's legalization moves it onto a free site), which
# the net's driver then drives in their place; they come one buffer later,
# which the timing repair that follows sees.
proc eco_clock::repair_tree_slew {limit_ps {cell BUFx12f_ASAP7_75t_L}} {
  variable changed_nets
  set block [ord::get_db_block]
  set limit [sta::time_ui_sta $limit_ps]
  set inserted 0
  set count 0
  dict for {net loads} [clock_walk::loads $block {^(BUF|INV)}] {
    set over {}
    set worst 0.0
    foreach iterm $loads {
      set slew [sta::time_ui_sta [get_property [sta_pin $iterm] slew_max]]
      if {$slew > $limit} {
        lappend over $iterm
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$over eq {}} {
      continue
    }
    incr count [llength $over]
    set xs {}
    set ys {}
    foreach iterm $over {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    # A later round finds this round's buffers: take the next free number
    set number 0
    while {[$block findInst eco_clkslew_$number] ne "NULL" || [$block findNet eco_clkslewnet_$number] ne "NULL"} {
      incr number
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_clkslew_$number]
    set buffered [odb::dbNet_create $block eco_clkslewnet_$number]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach iterm $over {
      $iterm disconnect
      $iterm connect $buffered
    }
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    lappend changed_nets [$net getName] [$buffered getName]
    incr inserted
    utl::info FLW 999 [format "clock net %s: %d of %d loads over %s ps at the slow corner (worst %.1f ps), behind %s" \
      [$net getName] [llength $over] [llength $loads] $limit_ps [expr {$worst * 1e12}] [$buffer getName]]
  }
  utl::info FLW 1000 "clock-tree pins over $limit_ps ps of slew at the slow corner: $count, clock buffers inserted: $inserted"
  if {$inserted} {
    estimate_changed_nets
  }
  return $inserted
}

# {corner seconds} midway between early and late at a pin, for clock clk
proc eco_clock::arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} {
    return {}
  }
  return [dict get $found clk]
}

# {pin {corner offset}} of every port register from the mean arrival
proc eco_clock::offsets {pins} {
  lassign [::clock_arrival::measure clk] name registers mean
  set result [dict create]
  foreach pin $pins {
    set times [arrival $pin]
    if {$times eq {}} {
      continue
    }
    dict set result $pin [dict map {corner time} $times {expr {$time - [dict get $mean $corner]}}]
  }
  return $result
}

proc eco_clock::report {label offsets} {
  set worst 0.0
  set worst_pin ""
  dict for {pin corners} $offsets {
    dict for {corner offset} $corners {
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin "[get_full_name $pin] at $corner"
      }
    }
  }
  utl::info FLW 980 [format "%s: %d port registers, worst %.1f ps from the mean arrival (%s)" \
    $label [dict size $offsets] [expr {$worst * 1e12}] $worst_pin]
  return $worst
}


proc eco_clock::sta_pin {iterm} {
  return [sta::find_pin [$iterm getName /]]
}
