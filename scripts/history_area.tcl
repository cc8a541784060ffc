# Register-file area share

set limit 35.0
set prefix u_farrow/u_history/

proc finish {failures} {
  if {$failures} {
    puts "history_area: FAIL"
    exit 1
  }
  puts "history_area: PASS"
  exit 0
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: CHECK_ODB does not name a database"
  finish 1
}
puts "history_area: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "history_area: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Sort the standard cells
# Taps, fill and decap are left out of both areas because they hold no logic.
set history {}
set loose {}
set total_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![string match CORE* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
      || [regexp {^(TAPCELL|FILLER|FILL|DECAP)} $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $area}]
  if {[string match $prefix* [$inst getName]]} {
    dict set history $inst $area
  } elseif {[string first / [$inst getName]] < 0 && [regexp {^(BUF|INV|HB)} $name]} {
    lappend loose $inst
  }
}
puts "history_area: [dict size $history] cells named under $prefix"

# Claim top-level flow buffers
# A buffer placed by the flow outside any hierarchy belongs to the register
# file when its driver and every load are register-file cells. Passes repeat
# so that a run of such buffers is claimed as a whole.
proc inside_history {inst history} {
  set connected 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        incr connected
        if {![dict exists $history [$other getInst]]} {
          return 0
        }
      }
    }
  }
  return [expr {$connected > 0}]
}

set claimed 0
set found 1
while {$found} {
  set found 0
  set remaining {}
  foreach inst $loose {
    if {[inside_history $inst $history]} {
      set master [$inst getMaster]
      dict set history $inst [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr claimed
      set found 1
    } else {
      lappend remaining $inst
    }
  }
  set loose $remaining
}
puts "history_area: $claimed top-level buffers and inverters claimed, [llength $loose] left to the rest of the block"

# Report the share
set history_area 0.0
foreach {inst area} $history {
  set history_area [expr {$history_area + $area}]
}
if {$total_area <= 0 || [dict size $history] == 0} {
  puts "FAIL: no standard cells, or none under $prefix"
  finish 1
}
set share [expr {100.0 * $history_area / $total_area}]
puts [format "history_area: figure: %.1f%% (%.1f of %.1f um^2 of standard cells, %d cells); limit: under %.0f%%" \
  $share $history_area $total_area [dict size $history] $limit]
if {$share >= $limit} {
  puts [format "FAIL: the register file takes %.1f%% of the standard-cell area" $share]
  finish 1
}
finish 0
