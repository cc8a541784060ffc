# Case of make test-clock-pins: the clock pin of the sub-bank clock gate
# that clock_tree_synthesis left on no net in run gcts-220, and of the first
# scan flop of the Farrow stage, taken off their nets
set name {u_subbank/slot\[0\].u_filter/entry\[5\].u_cg/u_icg}
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  error "no instance $name"
}
[$inst findITerm CLK] disconnect
lappend ::clock_pins_case_pins [list $name CLK]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [string match u_farrow/* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    lappend ::clock_pins_case_pins [list [$inst getName] CLK]
    break
  }
}
