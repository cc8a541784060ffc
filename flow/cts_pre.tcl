# Clock tree preparation

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, and the tree is routed on M5
# and above at 19 ohm/um.
set_wire_rc -clock -layer M5

# Take the register files' clock gates off the tree
# Each register file pin has a clock gate of its own (rclk on the read gate,
# wclk on the write gate). The tree builder would put the gates on its
# macro tree with the design's other clock gates, clocked well before the
# flops. Each gate's CLK comes off the tree here and goes back on a tree net
# after it, chosen for the macro pin's lead; the gated nets stay as the
# netlist has them.
set ::ram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set gated_net [[$inst findITerm $pin] getNet]
    set driver [$gated_net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 940 "[$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    dict set ::ram_clock_gates [$gate getName] [list [$inst getName] $pin [[$clock_pin getNet] getName]]
    $gated_net setSigType CLOCK
    $clock_pin disconnect
  }
}
utl::info FLW 941 "took [dict size $::ram_clock_gates] register-file clock gates off the clock tree"
