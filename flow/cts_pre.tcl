# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, and the tree is routed on M5
# and above at 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the register file clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# before the flops. Each macro goes back on a buffer of its own after the
# tree, at an arrival chosen for its hold margin.
set ::macro_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    dict set ::macro_clock_nets [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
}
utl::info FLW 941 "took [dict size $::macro_clock_nets] register files off the clock tree"
