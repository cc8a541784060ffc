# Scan chain restitch by clock leaf

# Reorder each chain so that its flops on one clock leaf net follow each
# other. A hop between leaves carries their skew into its hold check, and in
# run grid-220 such hops took 8,279 of the 9,109 hold buffers. The order
# within a leaf is kept, leaves follow in the order the chain first reaches
# them, and the leaf of the chain's last flop goes last, so both ends of
# every chain stay where the stitch put them.
set block [ord::get_db_block]
set chain_count 8

proc clock_leaf {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return -
  }
  return [[$iterm getNet] getName]
}

# Read the chains as stitched
# The first and the last flop of every chain keep their places, so the scan
# ports stay wired as they are. The stitch's order is kept in a file of its
# own, because this step rewrites scan_chains.txt and a rerun of the clock
# tree step must start again from the placed database's order.
set chain_file $::env(RESULTS_DIR)/scan_chains.txt
set stitched_file $::env(RESULTS_DIR)/scan_chains_stitched.txt
set restitched_header "# chain position instance inversions, restitched by clock leaf"
set handle [open $chain_file]
set header [gets $handle]
close $handle
if {$header ne $restitched_header} {
  file copy -force $chain_file $stitched_file
} elseif {![file exists $stitched_file]} {
  utl::error FLW 971 "scan_chains.txt is already restitched and the stitch's order is missing"
}
set handle [open $stitched_file]
set chains {}
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line " "] chain position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "scan flop $name of chain $chain is not in the design"
  }
  dict lappend chains $chain $inst
}
close $handle
if {[dict size $chains] != $chain_count} {
  utl::error FLW 971 "scan_chains.txt holds [dict size $chains] chains"
}

set report [open $chain_file w]
puts $report $restitched_header
set hops_before 0
set hops_after 0
dict for {chain order} $chains {

  # Group by clock leaf
  set groups {}
  foreach inst $order {
    dict lappend groups [clock_leaf $inst] $inst
  }
  set first_leaf [clock_leaf [lindex $order 0]]
  set last_leaf [clock_leaf [lindex $order end]]
  set new_order {}
  if {$first_leaf eq $last_leaf && [dict size $groups] > 1} {
    set last_group [dict get $groups $last_leaf]
    set new_order [lrange $last_group 0 end-1]
    set tail [list [lindex $last_group end]]
  } else {
    set tail [dict get $groups $last_leaf]
  }
  dict for {leaf members} [dict remove $groups $last_leaf] {
    lappend new_order {*}$members
  }
  lappend new_order {*}$tail
  if {[lindex $new_order 0] ne [lindex $order 0] || [lindex $new_order end] ne [lindex $order end]} {
    utl::error FLW 974 "chain $chain: the restitch moved an end of the chain"
  }
  set previous -
  foreach inst $order {
    if {[clock_leaf $inst] ne $previous} {
      incr hops_before
    }
    set previous [clock_leaf $inst]
  }

  # Stitch the new order behind the first flop
  set position 0
  set previous -
  set net {}
  foreach inst $new_order {
    if {$net ne ""} {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
    }
    incr position
    puts $report "$chain $position [$inst getName] $position"
    if {[clock_leaf $inst] ne $previous} {
      incr hops_after
    }
    set previous [clock_leaf $inst]
    set net [[$inst findITerm QN] getNet]
  }
  utl::info FLW 972 "chain $chain: [llength $new_order] flops on [dict size $groups] clock leaves"
}
close $report
utl::info FLW 973 "scan hops between clock leaves: $hops_before before the restitch, $hops_after after"

# Remove the buffers that old hops left without a load
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
utl::info FLW 975 "removed $removed buffers left without a load"
