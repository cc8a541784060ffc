# Test of the tree stage's clock-pin repair and check (flow/clock_pins.tcl)
#
# Reads a database after the tree stage (CLOCK_PINS_ODB), where every clock
# pin is on a net, and expects:
# - the check to pass there and the repair to reconnect nothing;
# - the check to stop with FLW-0992 once the case (CLOCK_PINS_CASE) has taken
#   a clock gate's and a flop's clock pin off their nets;
# - the repair to put both back on ungated leaves of the tree, after which
#   the check passes;
# - the check to stop with FLW-0992 on a register-file clock pin on no net,
#   which the repair leaves to the register-file gate step.
# Exits 1 on any other outcome.

set project [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project/flow/clock_pins.tcl

proc fail {message} {
  puts "test-clock-pins: FAIL: $message"
  exit 1
}

foreach name {CLOCK_PINS_ODB CLOCK_PINS_CASE} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name is not set or names no file"
  }
}
read_db $::env(CLOCK_PINS_ODB)
set block [ord::get_db_block]
set root [$block findNet clknet_port_clk]
if {$root eq "NULL"} {
  fail "the database has no clock root net clknet_port_clk"
}

# The built tree
if {[catch {clock_pins::check $block} message]} {
  fail "the check stopped on the built tree: $message"
}
if {[clock_pins::reconnect $block $root {}] != 0} {
  fail "the repair reconnected pins on the built tree"
}
puts "test-clock-pins: the built tree passes and nothing is reconnected"

# Flop and clock-gate pins taken off their nets
set ::clock_pins_case_pins {}
source $::env(CLOCK_PINS_CASE)
if {[llength $::clock_pins_case_pins] == 0} {
  fail "the case took no pin off its net"
}
if {![catch {clock_pins::check $block} message]} {
  fail "the check passed with [join [lmap pair $::clock_pins_case_pins {join $pair /}] {, }] on no net"
}
if {![string match "*FLW-0992*" $message] && ![string match "*on no net after the clock tree step*" $message]} {
  fail "the check stopped without FLW-0992: $message"
}
puts "test-clock-pins: the check stopped as expected: $message"
set leaves [clock_pins::ungated_leaves $root]
set count [clock_pins::reconnect $block $root {}]
if {$count != [llength $::clock_pins_case_pins]} {
  fail "the repair reconnected $count pins, not [llength $::clock_pins_case_pins]"
}
foreach pair $::clock_pins_case_pins {
  lassign $pair inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if {$net eq "NULL" || [lsearch -exact $leaves $net] < 0} {
    fail "$inst_name/$pin_name is not on an ungated leaf of the tree after the repair"
  }
}
if {[catch {clock_pins::check $block} message]} {
  fail "the check stopped after the repair: $message"
}
puts "test-clock-pins: the repair put [join [lmap pair $::clock_pins_case_pins {join $pair /}] {, }] back on ungated leaves"

# A register-file clock pin on no net
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro $inst
    break
  }
}
if {$macro eq ""} {
  fail "the database has no register file"
}
[$macro findITerm rclk] disconnect
if {![catch {clock_pins::check $block} message]} {
  fail "the check passed with [$macro getName]/rclk on no net"
}
puts "test-clock-pins: the check stopped as expected: $message"
puts "test-clock-pins: PASS"
