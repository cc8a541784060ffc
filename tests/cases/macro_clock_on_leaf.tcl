# Register file clocked from an input register's clock leaf
# Expected: is clocked only
# Both clock pins of the first register file are moved onto the clock leaf
# of an input capture register, which sits near the mean register arrival
# and far later than the register files' own buffers.
set block [ord::get_db_block]
set leaf [[[$block findInst {u_capture/beat_valid\[0\]$_DFF_P_}] findITerm CLK] getNet]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach term {rclk wclk} {
      set iterm [$inst findITerm $term]
      $iterm disconnect
      $iterm connect $leaf
    }
    puts "case: [$inst getName] clocked from [$leaf getName]"
    break
  }
}
