# Floorplan and scan check

# Run by flow/flow.mk inside the ORFS environment: CHECK_ODB names the placed
# database, CHECK_CASE an optional script that damages it first, and
# CHECK_LEGAL=1 asks for a legal placement.

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok: $message"
}

proc keepout {inst halo} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

proc overlaps {area box} {
  lassign $area x0 y0 x1 y1
  return [expr {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1}]
}

puts "check_floorplan: reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_floorplan: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

# Sort instances
set macros {}
set cells {}
set flops {}
set clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    if {[string match SDFH* $name] || [regexp {^(DFF|SDFL|DHL|DLL)} $name]} {
      lappend flops $inst
    } elseif {[string match ICG* $name]} {
      lappend clock_gates $inst
    }
  }
}
puts "check_floorplan: [llength $cells] cells, [llength $flops] flops, [llength $clock_gates] clock gates, [llength $macros] macros"

# Check the routing layers
# Signals stay on M1 to M7 and M8 and M9 are left to the supply mesh.
set top_layer [$tech findLayer M7]
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
} else {
  pass "MAX_ROUTING_LAYER is M7"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach layer [lsort -unique [lmap shape [[$net getWire] getShapes] {[$shape getTechLayer] getName}]] {
    if {[[$tech findLayer $layer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
      fail "net [$net getName] is routed on $layer"
    }
  }
}

# Check utilization
# Cells (taps included) and macros over the core, as placed.
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [[$inst getBBox] getDX] * [[$inst getBBox] getDY]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set message [format "utilization %.1f%% of %.0f um^2" [expr {100 * $utilization}] [expr {$core_area / $dbu / $dbu}]]
if {$utilization > 0.65} {
  fail "$message, above 65%"
} else {
  pass $message
}

# Check local density of each unit region
# Before global placement the regions hold their units as groups. After it
# the flow records them as block properties and releases them, and the
# density then counts every cell placed in the boxes. Free area excludes
# the macros and their halos.
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set regions {}
foreach region [$block getRegions] {
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set members {}
  foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
  }
  dict set regions [$region getName] [list $boxes $members]
}
foreach property [odb::dbProperty_getProperties $block] {
  if {[regexp {^unit_region:(.+)$} [$property getName] -> name]} {
    set boxes [[odb::dbStringProperty_find $block [$property getName]] getValue]
    dict set regions $name [list $boxes {}]
  }
}
foreach {name region} $regions {
  lassign $region boxes members
  set free 0.0
  set used 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set free [expr {$free + double($x1 - $x0) * ($y1 - $y0)}]
    foreach macro $macros {
      lassign [keepout $macro $halo] keep_x0 keep_y0 keep_x1 keep_y1
      set overlap_x [expr {min($keep_x1, $x1) - max($keep_x0, $x0)}]
      set overlap_y [expr {min($keep_y1, $y1) - max($keep_y0, $y0)}]
      if {$overlap_x > 0 && $overlap_y > 0} {
        set free [expr {$free - double($overlap_x) * $overlap_y}]
      }
    }
    if {[llength $members] == 0} {
      foreach cell $cells {
        set cell_box [$cell getBBox]
        set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set used [expr {$used + double([$cell_box getDX]) * [$cell_box getDY]}]
        }
      }
    }
  }
  foreach inst $members {
    set used [expr {$used + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  set density [expr {$used / $free}]
  set message [format "region %s at %.1f%% local density" $name [expr {100 * $density}]]
  if {$density > 0.65} {
    fail "$message, above 65%"
  } else {
    pass $message
  }
}
if {[dict size $regions] == 0} {
  fail "no unit regions"
}

# Check the macros
# Before detailed placement the cells overlap anything, so the halo is then
# held by the rows: none may reach into it.
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "$name is turned [$inst getOrient]; only R0 and MY keep its M4 pins along M4"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  set site [[lindex [$block getRows] 0] getSite]
  if {([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight]} {
    fail "$name is off the placement grid"
  }
  set keepout [keepout $inst $halo]
  foreach other $macros {
    if {$other ne $inst && [overlaps $keepout [$other getBBox]]} {
      fail "$name and [$other getName] are closer than the halo"
    }
  }
  if {$legal} {
    set intruders 0
    foreach cell $cells {
      if {[$cell isPlaced] && [overlaps $keepout [$cell getBBox]]} {
        incr intruders
      }
    }
    if {$intruders} {
      fail "$intruders cells lie in the halo of $name"
    }
  } else {
    set intruders 0
    foreach row [$block getRows] {
      if {[overlaps $keepout [$row getBBox]]} {
        incr intruders
      }
    }
    if {$intruders} {
      fail "$intruders rows reach into the halo of $name"
    }
  }
}
pass "[llength $macros] macros checked for orientation, grid, overlap and halo"

# Check the pin sides
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set reach [expr {round(15.0 * $dbu)}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    fail "pin $name is not placed"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  if {[string match s_axis_* $name]} {
    set side west
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[string match m_axis_* $name]} {
    set side east
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set side "south middle"
    set ok [expr {[$box yMin] == [$die yMin] && abs(([$box xMin] + [$box xMax]) / 2 - $middle) <= $reach}]
  }
  if {!$ok} {
    fail "pin $name is not on the $side edge"
  }
}
pass "pin sides checked for [llength [$block getBTerms]] pins"

# Follow a net through buffers and inverters
# Returns the input pins and output ports that the net reaches, each as
# {pin|port object inversions}.
proc reached {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master_name]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^INV} $master_name]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      } else {
        lappend found [list pin $iterm $inversions]
      }
    }
  }
  return $found
}

# Trace the scan chains
set chain_count 8
set in_chain {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set next {}
    foreach item [reached $net] {
      lassign $item kind object
      if {$kind eq "port" ? [string match scan_out* [$object getName]] : [[$object getMTerm] getName] eq "SI"} {
        lappend next [list $kind $object]
      }
    }
    if {[llength $next] != 1} {
      fail "chain $chain forks or stops after $length flops ([llength $next] scan loads)"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      if {$object ne $scan_out} {
        fail "chain $chain ends at [$object getName]"
      }
      set ended 1
      break
    }
    set inst [$object getInst]
    if {[dict exists $in_chain $inst]} {
      fail "[$inst getName] is in chain $chain and chain [dict get $in_chain $inst]"
      break
    }
    dict set in_chain $inst $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$ended} {
    lappend lengths $length
  }
}
if {[llength $lengths] == $chain_count} {
  pass "$chain_count chains of [lsort -integer $lengths] flops"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > max(1, $longest / 50)} {
    fail "chains range from $shortest to $longest flops"
  }
}

# Check that every flop is a scan flop in one chain
set outside 0
foreach inst $flops {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    fail "[$inst getName] ([[$inst getMaster] getName]) is no scan flop"
  } elseif {![dict exists $in_chain $inst]} {
    incr outside
  }
}
if {$outside} {
  fail "$outside scan flops are in no chain"
} elseif {[llength $flops]} {
  pass "every one of [llength $flops] flops is in a chain"
} else {
  fail "no flops found"
}

# Check scan_en on every scan enable and test enable
set enabled {}
foreach item [reached [[$block findBTerm scan_en] getNet]] {
  lassign $item kind object inversions
  if {$kind eq "pin" && [[$object getMTerm] getName] eq "SE" && $inversions % 2 == 0} {
    dict set enabled [$object getInst] 1
  }
}
set missing 0
foreach inst [concat $flops $clock_gates] {
  if {![dict exists $enabled $inst]} {
    incr missing
  }
}
if {$missing} {
  fail "$missing flops or clock gates have SE off scan_en"
} else {
  pass "SE of [llength $flops] flops and [llength $clock_gates] clock gates on scan_en"
}

# Check the SLVT share
set slvt 0
set counted 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {$counted ? 100.0 * $slvt / $counted : 0}]
if {$share >= 32.0} {
  fail [format "SLVT is %.2f%% of %d cells, not under 32%%" $share $counted]
} else {
  pass [format "SLVT is %.2f%% of %d cells" $share $counted]
}

# Check legality once detailed placement has run
if {$legal} {
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  } else {
    pass "placement is legal"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
