# Port registers' clock in the routed-database ECO

# Sign-off holds every register on a port path within 5% of the period
# (40.7 ps) of the mean register clock arrival, at every corner, with each
# arrival taken midway between early and late. On the placement and global
# route estimates the flow cannot see where the extraction puts them: in run
# tw-220 the input capture registers, on the ungated register tree, read
# +42.6 ps at SS at global route, the output registers -38.5 ps and scan
# chain ends in the Farrow stage -35.0 ps (sbox-220 read -45.7 ps on its
# extraction). This step measures them on the routed wires' extraction and
# moves only their clock leaves:
# - a late leaf's buffer is fed from one tree level further up, which takes
#   one buffer and its wire off the path;
# - an early port register gets a clock buffer of its own leaf in front of
#   its clock pin.
# Expects the design loaded with both corners and the extraction read.

namespace eval eco_clock {
  # Offsets beyond this many seconds are moved; the limit is 40.7 ps
  variable target 25e-12
  variable buffer_cell BUFx4_ASAP7_75t_L
  # Wire capacitance per micron of a changed clock net, in farads: the
  # fitted placement estimate of flow/layer_rc.tcl (0.204 fF/um), close to
  # M5's and M6's
  variable cap_per_um 0.204e-15
  variable changed_nets {}
}

# Give each changed clock net a wire capacitance
# A net whose pins change loses its extracted parasitics, and the timer
# would then see it without wire. Its capacitance is estimated from the
# half-perimeter of its pins' cells, 1.2 times for the branches; the wire's
# resistance is left out, a few picoseconds on these nets.
proc eco_clock::estimate_changed_nets {} {
  variable cap_per_um
  variable changed_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach name [lsort -unique $changed_nets] {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                       ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
    set farads [expr {1.2 * $length * $cap_per_um}]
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

# The buffer that drives a net, or NULL
proc eco_clock::driving_buffer {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  if {![[$inst getMaster] isCore] || ![string match BUF* [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

proc eco_clock::sta_pin {iterm} {
  return [sta::find_pin [$iterm getName /]]
}

# Shift of a leaf's arrivals when its buffer is fed from its parent's input
# {corner seconds}, negative, or {} where the tree has no parent buffer.
proc eco_clock::lift {leaf_buffer} {
  set parent [driving_buffer [[$leaf_buffer findITerm A] getNet]]
  if {$parent eq "NULL"} {
    return {}
  }
  set here [arrival [sta_pin [$leaf_buffer findITerm A]]]
  set above [arrival [sta_pin [$parent findITerm A]]]
  if {$here eq {} || $above eq {}} {
    return {}
  }
  return [list $parent [dict map {corner time} $here {expr {[dict get $above $corner] - $time}}]]
}

# Move the port registers' clock leaves
proc eco_clock::run {} {
  variable target
  variable buffer_cell
  variable changed_nets
  set block [ord::get_db_block]
  set pins [port_register_pins]
  set offsets [offsets $pins]
  report "before the clock step" $offsets

  # Group the port registers by clock leaf
  set leaves [dict create]
  dict for {pin corners} $offsets {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] [list $pin $iterm $corners]
  }

  # Feed each late leaf from one level up, where that brings it nearer
  set lifted 0
  set buffered 0
  dict for {leaf members} $leaves {
    set late 0.0
    set early 0.0
    foreach member $members {
      dict for {corner offset} [lindex $member 2] {
        set late [expr {max($late, $offset)}]
        set early [expr {min($early, $offset)}]
      }
    }
    if {$late > $target} {
      set leaf_buffer [driving_buffer [$block findNet $leaf]]
      if {$leaf_buffer eq "NULL"} {
        utl::warn FLW 981 "late leaf $leaf has no buffer driver, left alone"
        continue
      }
      set lifted_by [lift $leaf_buffer]
      if {$lifted_by eq {}} {
        utl::warn FLW 981 "late leaf $leaf has no parent buffer, left alone"
        continue
      }
      lassign $lifted_by parent shift
      set new_late -1.0
      set new_early 1.0
      foreach member $members {
        dict for {corner offset} [lindex $member 2] {
          set moved [expr {$offset + [dict get $shift $corner]}]
          set new_late [expr {max($new_late, $moved)}]
          set new_early [expr {min($new_early, $moved)}]
        }
      }
      if {max(abs($new_late), abs($new_early)) >= $late} {
        utl::info FLW 982 [format "leaf %s stays: %.1f ps late, %.1f ps from the mean one level up" \
          $leaf [expr {$late * 1e12}] [expr {max(abs($new_late), abs($new_early)) * 1e12}]]
        continue
      }
      set input [$leaf_buffer findITerm A]
      set new_net [[$parent findITerm A] getNet]
      lappend changed_nets [[$input getNet] getName] [$new_net getName]
      $input disconnect
      $input connect $new_net
      incr lifted
      utl::info FLW 983 [format "leaf %s fed from %s: %.1f to %.1f ps late (predicted)" \
        $leaf [$new_net getName] [expr {$late * 1e12}] [expr {$new_late * 1e12}]]
    } elseif {$early < -$target} {
      # One buffer in front of the early port registers of this leaf
      set loads {}
      set xs {}
      set ys {}
      foreach member $members {
        set early_here 0.0
        dict for {corner offset} [lindex $member 2] {
          set early_here [expr {min($early_here, $offset)}]
        }
        if {$early_here < -$target} {
          lappend loads [lindex $member 0]
          lassign [[[lindex $member 1] getInst] getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      # Placed at the registers' centroid; the ECO's legalization moves it
      # onto a free site. The database is edited directly, since the
      # resizer's own insertion needs estimates on every net.
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] eco_clkbuf_$buffered]
      set net [odb::dbNet_create $block eco_clknet_$buffered]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$block findNet $leaf]
      [$buffer findITerm Y] connect $net
      lappend changed_nets $leaf [$net getName]
      foreach load $loads {
        set iterm [sta::sta_to_db_pin $load]
        $iterm disconnect
        $iterm connect $net
      }
      $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $buffer setPlacementStatus PLACED
      incr buffered
      utl::info FLW 984 [format "leaf %s: %d early port registers behind a %s, %.1f ps early before" \
        $leaf [llength $loads] $buffer_cell [expr {$early * 1e12}]]
    }
  }
  utl::info FLW 985 "clock step: $lifted leaves fed from one level up, $buffered clock buffers inserted"
  estimate_changed_nets
  report "after the clock step (predicted)" [offsets $pins]
  return $pins
}
