# Chain of clock buffers in front of one leaf net
# Expected: exceeds the skew limit
# Twelve BUFx2 go between the leaf net of an input capture register and the
# tree buffer that drives it, all at that buffer's place. At SS they clock
# the leaf's registers some 290 ps late, far more than any limit on skew.
set block [ord::get_db_block]
set register [$block findInst {u_capture/beat_valid\[0\]$_DFF_P_}]
if {$register eq "NULL"} {
  error "case: no u_capture/beat_valid\[0\] register in the database"
}
set leaf [[$register findITerm CLK] getNet]
set output [$leaf getFirstOutput]
if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
  error "case: the leaf net [$leaf getName] has no tree buffer for its driver"
}
set driver [$output getInst]
set loads [llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$driver getLocation] x y
set count 12

# Chain the buffers from the driver to the leaf net
$output disconnect
set net [odb::dbNet_create $block case_late_net_0]
$net setSigType CLOCK
$output connect $net
for {set index 1} {$index <= $count} {incr index} {
  set buffer [odb::dbInst_create $block $master case_late_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  if {$index < $count} {
    set net [odb::dbNet_create $block case_late_net_$index]
    $net setSigType CLOCK
  } else {
    set net $leaf
  }
  [$buffer findITerm Y] connect $net
}
puts "case: $count BUFx2 between [$driver getName] and [$leaf getName], which clocks $loads pins"
