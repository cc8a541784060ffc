# Register file's gate buffer fed from a register clock leaf
# Expected: is clocked only
# The register-file clock gates stay as built, but the buffer that feeds
# both gates of tap_ram[0] moves from its tree net onto the clock leaf of an
# input capture register, which is clocked near or after the mean register
# arrival, so both pins arrive a buffer and a gate after it.
set block [ord::get_db_block]
set buffer NULL
foreach inst [$block getInsts] {
  if {[string match clkbuf_ram_tap_ram_0_* [$inst getName]]} {
    set buffer $inst
    break
  }
}
if {$buffer eq "NULL"} {
  error "case: no clkbuf_ram_tap_ram_0_* buffer in the database"
}
set register [$block findInst {u_capture/beat_valid\[0\]$_DFF_P_}]
if {$register eq "NULL"} {
  error "case: no u_capture/beat_valid\[0\] register in the database"
}
set leaf [[$register findITerm CLK] getNet]
set input [$buffer findITerm A]
set old_net [[$input getNet] getName]
$input disconnect
$input connect $leaf
puts "case: [$buffer getName] moved from $old_net to [$leaf getName]"
