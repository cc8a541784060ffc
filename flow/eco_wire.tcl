# Wire capacitance of the nets that an ECO round's repair changes

# The second and third ECO rounds repair on an extraction. A net whose pins
# the repair changes loses its extracted parasitics, and the timer then sees
# it without any wire. In run fold-220 the only setup move of each round was
# a pin swap on a cell that the net of u_farrow/place7279 feeds (a BUFx5 with
# 88 loads and 18.2 fF of wire): the repair read +7.16 and +7.85 ps, and the
# routed layouts read -14.2 and -17.1 ps at SS. The rounds now skip pin
# swaps, and after each repair every changed net gets a wire capacitance
# back: the extracted one where the net existed before the repair (a net
# that lost loads to a new buffer keeps its whole wire, the pessimistic
# side), and for a new net 1.2 times the half-perimeter of its cells at the
# placement estimate's 0.204 fF/um (flow/layer_rc.tcl). The resistance is
# left out. The repair then runs again on that view until it meets its
# margins or a pass changes nothing.
# Expects the design loaded with the extraction read.

namespace eval eco_wire {
  variable recorded [dict create]
}

# Record every net's extracted wire capacitance, the largest over the scenes
proc eco_wire::record {} {
  variable recorded
  set recorded [dict create]
  set scenes [sta::scenes]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getITermCount] == 0} {
      continue
    }
    set sta_net [sta_net $net]
    if {$sta_net eq "NULL"} {
      continue
    }
    set farads 0.0
    foreach scene $scenes {
      set farads [expr {max($farads, [$sta_net wire_capacitance $scene max])}]
    }
    dict set recorded [$net getName] $farads
  }
  utl::info FLW 1001 "extracted wire capacitance recorded for [dict size $recorded] nets"
}

# The timer's net of a database net, found through its first pin
proc eco_wire::sta_net {net} {
  set iterm [lindex [$net getITerms] 0]
  set pin [sta::find_pin [$iterm getName /]]
  if {$pin eq "NULL" || $pin eq ""} {
    return NULL
  }
  return [$pin net]
}

# Give each named net its wire capacitance back; returns the count estimated
# from the cells' half-perimeter
proc eco_wire::restore {names} {
  variable recorded
  set block [ord::get_db_block]
  set estimated 0
  set restored 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getITermCount] == 0} {
      continue
    }
    if {[dict exists $recorded $name]} {
      set farads [dict get $recorded $name]
      incr restored
    } else {
      set farads [lindex [eco_lib::wire_estimate $net] 1]
      incr estimated
    }
    set sta_net [sta_net $net]
    if {$sta_net eq "NULL"} {
      continue
    }
    set_load [sta::format_capacitance $farads 6] $sta_net
  }
  utl::info FLW 1002 "wire capacitance given back to $restored changed nets from the extraction, estimated for $estimated new nets"
  return $estimated
}

# Repair setup and hold, give the changed nets their wire back, and repair
# again on that view while it misses the margins, at most passes times
proc eco_wire::repair {before setup_margin hold_margin {passes 4}} {
  for {set pass 1} {$pass <= $passes} {incr pass} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    set changed [eco_lib::changed_nets $before [eco_lib::net_records]]
    restore $changed
    lassign [eco_lib::report_state "repair pass $pass, [llength $changed] changed nets with their wire capacitance"] setup hold
    if {$setup >= $setup_margin && $hold >= $hold_margin} {
      return $pass
    }
  }
  utl::warn FLW 1003 "repair still short of its margins after $passes passes"
  return $passes
}
