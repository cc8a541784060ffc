# One scan input rewired
# Expected: never delivers its pattern
set block [ord::get_db_block]
set chosen {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach driver [$net getITerms] {
    set previous [$driver getInst]
    if {[$driver isOutputSignal] && [string match SDFH* [[$previous getMaster] getName]]} {
      set chosen [list $scan_input $previous]
      break
    }
  }
  if {[llength $chosen]} {
    break
  }
}
if {![llength $chosen]} {
  error "no flop takes SI straight from another flop"
}

# Feed SI from the previous flop's functional input instead of its output
lassign $chosen scan_input previous
set data_net [[$previous findITerm D] getNet]
$scan_input disconnect
$scan_input connect $data_net
puts "case: SI of [[$scan_input getInst] getName] now on [$data_net getName], the D input of [$previous getName]"
