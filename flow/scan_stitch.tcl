# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Add a port buffer placed at the pin
proc add_buffer {block master name location} {
  set buffer [odb::dbInst_create $block $master $name]
  lassign $location x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Collect the scan flops with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 921 "only $flop_count scan flops for $chain_count chains"
}
utl::info FLW 922 "stitching $flop_count scan flops into $chain_count chains"

# Split the core into strips of equal flop count
# Each chain takes one strip, goes north along its west half and comes back
# south along its east half, so both ends lie near the scan pins on the
# south edge. Within each half the flops are visited in bands of four rows,
# alternating east and west.
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set by_x [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set order {}
  foreach side {west east} members [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
    set banded {}
    foreach flop $members {
      lassign $flop inst x y
      set row_band [expr {$y / $band}]
      set key [expr {$row_band % 2 ? -$x : $x}]
      lappend banded [list $inst $row_band $key]
    }
    set banded [lsort -integer -index 2 $banded]
    if {$side eq "west"} {
      set banded [lsort -integer -increasing -index 1 $banded]
    } else {
      set banded [lsort -integer -decreasing -index 1 $banded]
    }
    foreach flop $banded {
      lappend order [lindex $flop 0]
    }
  }
  lappend chains $order
}

# Find the net that feeds each chain from its scan_in pin
# A port buffer is added where the flow has not put one.
proc chain_input {block master index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] > 0} {
    utl::error FLW 923 "scan_in\[$index\] already drives logic"
  }
  set buffer [add_buffer $block $master "scan_in_buffer_$index" [pin_center $bterm]]
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $buffered
  return $buffered
}

# Find the buffer input that drives each scan_out pin
# The RTL drives scan_out low, so the tie cell is taken off and a port
# buffer is added where the flow has not put one.
proc chain_output {block master index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
  } else {
    set tie_net $net
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    set buffer [add_buffer $block $master "scan_out_buffer_$index" [pin_center $bterm]]
    [$buffer findITerm Y] connect $net
    set input [$buffer findITerm A]
  }
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  return $input
}

# Net on a flop's QN, created where QN is unused
proc output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $qn connect $net
  }
  return $net
}

# Stitch each chain
# SDFH has only QN, so every hop inverts. A bit shifted in at scan_in reaches
# flop k of a chain inverted k times, and the report lists that parity.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain position instance inversions"
set chain 0
foreach order $chains {
  set net [chain_input $block $buffer_master $chain]
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    incr position
    puts $report "$chain $position [$inst getName] $position"
    set net [output_net $block $inst]
  }
  [chain_output $block $buffer_master $chain] connect $net
  utl::info FLW 924 "chain $chain: [llength $order] flops, scan_out [expr {[llength $order] % 2 ? "inverted" : "true"}]"
  incr chain
}
close $report
