# Clock pins on no net after the tree
# In run gcts-220 clock_tree_synthesis left the clock pin of one sub-bank
# clock gate (u_subbank/slot[0].u_filter/entry[5].u_cg) on no net, so its
# 32 flops never clocked, and only the gate-level simulation showed it.
# flow/cts_post.tcl puts such a pin on the nearest leaf of the ungated tree,
# which carries the same clock, and at the end of the tree stage stops on
# any clock pin still on no net. tests/flow/clock_pins_test.tcl runs both
# on a pin taken off its net (make test-clock-pins).

namespace eval clock_pins {}

# Nets of the tree below root that clock a sink other than a buffer or an
# inverter
proc clock_pins::ungated_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } else {
        set has_sink 1
      }
    }
    if {$has_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Put every flop and clock-gate clock pin that is on no net onto the nearest
# ungated leaf below root, leaving out the instances named in skip (the
# register-file gates, which go back on the tree later); returns the count
proc clock_pins::reconnect {block root skip} {
  set dbu [$block getDbUnitsPerMicron]
  set leaves [clock_pins::ungated_leaves $root]
  set reconnected 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ICG)} $master_name] || [dict exists $skip [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 989 "no ungated clock leaf for [$inst getName]/CLK"
    }
    $clock_pin connect $best
    utl::warn FLW 990 [format "%s/CLK was on no net after the tree; put on %s, %.1f um away" \
      [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr reconnected
  }
  utl::info FLW 991 "$reconnected clock pins reconnected after the tree"
  return $reconnected
}

# Stop on any clock pin left on no net: register-file rclk and wclk, and
# the CLK of every flop and clock gate
proc clock_pins::check {block} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins {rclk wclk}
    } elseif {[regexp {^(SDF|DFF|ICG)} [$master getName]]} {
      set pins {CLK}
    } else {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        utl::error FLW 992 "[$inst getName]/$pin is on no net after the clock tree step"
      }
    }
  }
}
