# Clock tree preparation

# Estimate clock wires on M6 and M7
# The platform's clock estimate is 51 ohm/um. The tree's inner nets are
# routed on M6 (horizontal, 11.9 ohm/um) and M7 (vertical, 13.2 ohm/um), and
# their long wires set the insertion delay. The leaf nets are routed lower
# but are short, so their delay rests on their capacitance, which is within
# a tenth of M6's and M7's on M3 to M5.
set_wire_rc -clock -layers {M6 M7}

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

# Build the designed tree
source $::env(FLOW_DIR)/clock_tree.tcl

# Give the tree's inner nets double spacing
# The tap and leaf nets keep the default rule. With the rule and M6 and M7
# alone for every clock net above the leaves, global routing of trial d
# (runs/clock-220.rst) kept overflow after 30 extra iterations and began
# to drop the rule from tap nets, whose 13 to 17 loads each sit in the
# crowded cell rows.
create_ndr -name clock_double_spacing -spacing {M1:M3 0.036 M4:M5 0.048 M6:M7 0.064 M8:M9 0.08} \
  -width {M1:M3 0.018 M4:M5 0.024 M6:M7 0.032 M8:M9 0.04}
set ruled [list [[[ord::get_db_block] findBTerm clk] getNet]]
foreach inst $clock_tree::created {
  if {[clock_tree::level $inst] in {root trunk quadrant branch bank}} {
    lappend ruled [clock_tree::output_net $inst]
  }
}
foreach net $ruled {
  assign_ndr -ndr clock_double_spacing -net [$net getName]
}
utl::info FLW 1020 "double spacing on [llength $ruled] clock nets"
