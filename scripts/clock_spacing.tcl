# Clock-net spacing against the clock tree's non-default rule

# The tree's nets carry a rule of twice the LEF's spacing. The router tapers
# a ruled net to the LEF's rule near its pins and marks those wires TAPER;
# they are held here to the LEF's spacing, every other wire of a ruled net to
# the rule's. A layout that the router has routed again is judged by the
# nets and tapers of CHECK_RULE_ODB, the layout that the ECO started from:
# release 1.0's ECO took the rule off, and a router that reroutes a ruled
# database writes the tapered wires back as ruled (all 635 M1 pads of
# tw-220's base after one ECO pass). A wire that is not in that layout is
# held to the rule.

set start_time [clock seconds]
set listed_max 40

proc progress {message} {
  puts [format "clock_spacing: %s (%d s)" $message [expr {[clock seconds] - $::start_time}]]
}

# Database units in nanometres
proc nm {value} {
  return [format %.0f [expr {$value * 1000.0 / $::dbu}]]
}

proc finish {failures} {
  if {$failures} {
    puts "clock_spacing: FAIL"
    exit 1
  }
  puts "clock_spacing: PASS"
  exit 0
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: CHECK_ODB is not set or names no file"
  finish 1
}
set rule_odb $::env(CHECK_ODB)
if {[info exists ::env(CHECK_RULE_ODB)] && $::env(CHECK_RULE_ODB) ne ""} {
  set rule_odb $::env(CHECK_RULE_ODB)
  if {![file exists $rule_odb]} {
    puts "FAIL: CHECK_RULE_ODB names no file: $rule_odb"
    finish 1
  }
}

# Routing-layer boxes of a via, relative to its origin
proc via_boxes {via} {
  global via_cache
  if {![info exists via_cache($via)]} {
    set boxes {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set via_cache($via) $boxes
  }
  return $via_cache($via)
}

proc placed_via_boxes {via x y} {
  set placed {}
  foreach box [via_boxes $via] {
    lassign $box layer x0 y0 x1 y1
    lappend placed [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $placed
}

# Wire shapes of a net as {layer x0 y0 x1 y1 ruled}, vias as their metal pads
# A path without a layer rule in a ruled net is a tapered one.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    set ruled [expr {[$path cget -rule] ne "NULL"}]
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [placed_via_boxes $via $x $y] {
          lappend shapes [list {*}$box $ruled]
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $ruled]
      }
    }
  }
  return [concat $shapes [patches $wire]]
}

# Patches of a wire as {layer x0 y0 x1 y1 ruled}
# The path iterator leaves out the router's patches (DEF's RECT), which
# carry most of tw-220's read-back markers, so they are decoded here: the
# four offsets from the path's last point follow the RECT opcode.
proc patches {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  set layer ""
  set ruled 0
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set ruled 0
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set ruled 1
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}] dx0 dy0 dx1 dy1
      lappend patches [list [$layer getName] [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                         [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}] $ruled]
    }
  }
  $decoder -delete
  return $patches
}

# Read the rule assignment and the tapered wires
# Each rule's spacing must be at least twice the LEF's on every layer that it
# names, which is what the tree asked for.
proc read_rules {block} {
  global failures
  set ::dbu [$block getDbUnitsPerMicron]
  set tech [[$block getDb] getTech]
  set rules [dict create]
  set narrow [dict create]
  foreach rule [$block getNonDefaultRules] {
    set spacing [dict create]
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      dict set spacing [$layer getName] [$layer_rule getSpacing]
      if {[$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
        dict lappend narrow "[$layer getName] [nm [$layer_rule getSpacing]] [nm [$layer getSpacing]]" [$rule getName]
      }
    }
    dict set rules [$rule getName] $spacing
  }
  dict for {key names} $narrow {
    lassign $key layer_name rule_spacing layer_spacing
    puts [format "FAIL: %d rules (%s ...) give %s a spacing of %s nm, below twice the LEF's %s nm" \
      [llength $names] [lindex $names 0] $layer_name $rule_spacing $layer_spacing]
    incr failures
  }
  set nets [dict create]
  set routed [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    dict set nets [$net getName] [$rule getName]
    foreach shape [wire_shapes $net] {
      dict set routed [$net getName] [lrange $shape 0 4] [lindex $shape end]
    }
  }
  return [list $rules $nets $routed]
}

set failures 0
set own_rules 1
if {$rule_odb ne $::env(CHECK_ODB)} {
  set own_rules 0
  progress "reading the rule assignment from $rule_odb"
  set rule_db [odb::dbDatabase_create]
  odb::read_db $rule_db $rule_odb
  lassign [read_rules [[$rule_db getChip] getBlock]] rules ruled_nets routed
  odb::dbDatabase_destroy $rule_db
}

progress "reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  progress "applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}
if {$own_rules} {
  lassign [read_rules $block] rules ruled_nets routed
}
if {[dict size $ruled_nets] == 0} {
  puts "FAIL: no net carries a non-default rule in $rule_odb"
  finish 1
}
set layers {}
set lef_spacing [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend layers [$layer getName]
    dict set lef_spacing [$layer getName] [$layer getSpacing]
  }
}
progress "[dict size $ruled_nets] nets carry [dict size $rules] rules"
dict for {name spacing} $rules {
  set values [lmap {layer value} $spacing {format "%s %s" $layer [nm $value]}]
  if {![info exists first_values]} {
    set first_values $values
    puts "clock_spacing: rule spacing in nm: [join $values {, }]"
  } elseif {$values ne $first_values} {
    puts "clock_spacing: rule $name spacing in nm: [join $values {, }]"
  }
}

# Index the ruled nets' wire shapes
# Each shape goes into 1 um buckets over its box grown by the rule's spacing.
# A shape that is not among the rule database's wires of its net is new, and
# held to the rule.
set bucket $dbu
set segments {}
set missing_nets {}
dict for {name rule} $ruled_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing_nets $name
    continue
  }
  set spacing [dict get $rules $rule]
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1 ruled
    set key [list $layer $x0 $y0 $x1 $y1]
    set new 0
    if {!$own_rules} {
      set new [expr {![dict exists $routed $name $key]}]
      set ruled [expr {$new || [dict get $routed $name $key]}]
    }
    if {![dict exists $spacing $layer]} {
      continue
    }
    set rule_spacing [dict get $spacing $layer]
    set required [expr {$ruled ? $rule_spacing : [dict get $lef_spacing $layer]}]
    lappend segments [list $name [$net getId] $layer $x0 $y0 $x1 $y1 $ruled $required $rule_spacing $new]
  }
}
if {$missing_nets ne {}} {
  puts "clock_spacing: [llength $missing_nets] ruled nets of the rule database are not in the layout, e.g. [lindex $missing_nets 0]"
}
set index 0
foreach segment $segments {
  lassign $segment name id layer x0 y0 x1 y1 ruled required rule_spacing
  for {set bx [expr {($x0 - $rule_spacing) / $bucket}]} {$bx <= ($x1 + $rule_spacing) / $bucket} {incr bx} {
    for {set by [expr {($y0 - $rule_spacing) / $bucket}]} {$by <= ($y1 + $rule_spacing) / $bucket} {incr by} {
      lappend buckets($layer,$bx,$by) $index
      set near_cells($bx,$by) 1
    }
  }
  set closest($index) {}
  set within_rule($index) {}
  incr index
}
progress "[llength $segments] wire shapes of ruled nets indexed"
if {[llength $segments] == 0} {
  puts "FAIL: the ruled nets have no wires"
  finish 1
}

# Compare a neighbour's shape with the ruled shapes near it
# Gaps are edge to edge, or corner to corner where the boxes share no span.
# A tapered shape within the rule's spacing is counted apart: the router
# reading the layout back holds it to the rule.
proc compare {layer x0 y0 x1 y1 net_id what} {
  global buckets bucket segments closest within_rule
  set seen {}
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![info exists buckets($layer,$bx,$by)]} {
        continue
      }
      foreach index $buckets($layer,$bx,$by) {
        if {[dict exists $seen $index]} {
          continue
        }
        dict set seen $index 1
        lassign [lindex $segments $index] name id - sx0 sy0 sx1 sy1 ruled required rule_spacing
        if {$id == $net_id} {
          continue
        }
        set dx [expr {max($sx0 - $x1, $x0 - $sx1, 0)}]
        set dy [expr {max($sy0 - $y1, $y0 - $sy1, 0)}]
        set gap [expr {($dx > 0 && $dy > 0) ? int(floor(sqrt($dx * $dx + $dy * $dy))) : max($dx, $dy)}]
        if {$gap >= $rule_spacing} {
          continue
        }
        if {$within_rule($index) eq {} || $gap < [lindex $within_rule($index) 0]} {
          set within_rule($index) [list $gap $what]
        }
        if {$gap >= $required} {
          continue
        }
        if {$closest($index) eq {} || $gap < [lindex $closest($index) 0]} {
          set closest($index) [list $gap $what]
        }
      }
    }
  }
}

# Compare every other net's wires
set count 0
set nets [$block getNets]
foreach net $nets {
  if {[incr count] % 20000 == 0} {
    progress "wires of $count of [llength $nets] nets compared"
  }
  if {[$net isSpecial]} {
    continue
  }
  set id [$net getId]
  set what "wire of [$net getName]"
  foreach shape [wire_shapes $net] {
    compare {*}[lrange $shape 0 4] $id $what
  }
}
progress "wires of [llength $nets] nets compared"

# Compare the supply rails, straps and their vias
foreach net $nets {
  if {![$net isSpecial]} {
    continue
  }
  set id [$net getId]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach placed [placed_via_boxes $via $x $y] {
          compare {*}$placed $id "via of [$net getName]"
        }
      } else {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING"} {
          compare [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $id "supply [$net getName]"
        }
      }
    }
  }
}
progress "supply wires compared"

# Compare other nets' pins and the cells' obstructions
proc transform_box {orient ox oy x0 y0 x1 y1} {
  switch $orient {
    R0 {set corners [list $x0 $y0 $x1 $y1]}
    MX {set corners [list $x0 [expr {-$y0}] $x1 [expr {-$y1}]]}
    MY {set corners [list [expr {-$x0}] $y0 [expr {-$x1}] $y1]}
    R180 {set corners [list [expr {-$x0}] [expr {-$y0}] [expr {-$x1}] [expr {-$y1}]]}
    R90 {set corners [list [expr {-$y0}] $x0 [expr {-$y1}] $x1]}
    R270 {set corners [list $y0 [expr {-$x0}] $y1 [expr {-$x1}]]}
    MXR90 {set corners [list $y0 $x0 $y1 $x1]}
    MYR90 {set corners [list [expr {-$y0}] [expr {-$x0}] [expr {-$y1}] [expr {-$x1}]]}
    default {error "clock_spacing: orientation $orient"}
  }
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx) + $ox}] [expr {min($ay, $by) + $oy}] [expr {max($ax, $bx) + $ox}] [expr {max($ay, $by) + $oy}]]
}

set count 0
set insts [$block getInsts]
foreach inst $insts {
  if {[incr count] % 40000 == 0} {
    progress "pins of $count of [llength $insts] cells compared"
  }
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set bbox [$inst getBBox]
  set near 0
  for {set bx [expr {[$bbox xMin] / $bucket}]} {$bx <= [$bbox xMax] / $bucket && !$near} {incr bx} {
    for {set by [expr {[$bbox yMin] / $bucket}]} {$by <= [$bbox yMax] / $bucket} {incr by} {
      if {[info exists near_cells($bx,$by)]} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    continue
  }
  set transform [$inst getTransform]
  set orient [$transform getOrient]
  lassign [$transform getOffset] ox oy
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set id [expr {$net eq "NULL" ? -1 : [$net getId]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        compare [$layer getName] {*}[transform_box $orient $ox $oy [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          $id "pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    compare [$layer getName] {*}[transform_box $orient $ox $oy [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      -1 "obstruction of [$inst getName]"
  }
}
progress "pins and obstructions of [llength $insts] cells compared"

# Count and list by layer
set dbu [$block getDbUnitsPerMicron]
set listed 0
set list_stream ""
if {[info exists ::env(CHECK_WORK)] && $::env(CHECK_WORK) ne ""} {
  file mkdir $::env(CHECK_WORK)
  set list_path $::env(CHECK_WORK)/clock_spacing_segments.txt
  set list_stream [open $list_path w]
}
foreach layer $layers {
  set shapes($layer) 0
  set tapers($layer) 0
  set close_ruled($layer) 0
  set close_tapered($layer) 0
  set tapered_within_rule($layer) 0
  set new_shapes($layer) 0
  set close_new($layer) 0
}
set index 0
foreach segment $segments {
  lassign $segment name id layer x0 y0 x1 y1 ruled required rule_spacing new
  incr shapes($layer)
  incr new_shapes($layer) $new
  if {!$ruled} {
    incr tapers($layer)
    if {$within_rule($index) ne {}} {
      incr tapered_within_rule($layer)
      if {$list_stream ne ""} {
        lassign $within_rule($index) gap what
        puts $list_stream [format "%s %s (%.3f %.3f) (%.3f %.3f) tapered within the rule: %s nm to %s" $layer $name \
          [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
          [nm $gap] $what]
      }
    }
  }
  if {$closest($index) ne {}} {
    lassign $closest($index) gap what
    if {$ruled} {
      incr close_ruled($layer)
    } else {
      incr close_tapered($layer)
    }
    incr neighbours([lindex $what 0])
    incr close_new($layer) $new
    set line [format "%s %s (%.3f %.3f) (%.3f %.3f) %s: %s nm to %s, %s nm required" $layer $name \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
      [expr {$new ? "new" : ($ruled ? "ruled" : "tapered")}] [nm $gap] $what [nm $required]]
    if {$list_stream ne ""} {
      puts $list_stream $line
    }
    if {[incr listed] <= $listed_max} {
      puts "clock_spacing: close: $line"
    }
  }
  incr index
}
if {$list_stream ne ""} {
  close $list_stream
  puts "clock_spacing: $listed close shapes, and tapered ones within the rule, listed in $list_path"
}
if {$listed > $listed_max} {
  puts "clock_spacing: [expr {$listed - $listed_max}] more close shapes not printed"
}
puts [format "clock_spacing: %-5s %7s %6s %7s %7s %7s %12s %11s %13s %9s" layer rule_nm lef_nm shapes new tapered "tapered<rule" close_ruled close_tapered close_new]
foreach layer $layers {
  if {$shapes($layer) == 0} {
    continue
  }
  set rule_spacing [dict get [lindex [dict values $rules] 0] $layer]
  puts [format "clock_spacing: %-5s %7s %6s %7d %7d %7d %12d %11d %13d %9d" $layer [nm $rule_spacing] [nm [dict get $lef_spacing $layer]] \
    $shapes($layer) $new_shapes($layer) $tapers($layer) $tapered_within_rule($layer) $close_ruled($layer) \
    $close_tapered($layer) $close_new($layer)]
  if {$close_ruled($layer)} {
    puts "FAIL: $close_ruled($layer) clock wire shapes on $layer closer to a neighbour than the rule's spacing"
    incr failures
  }
  if {$close_tapered($layer)} {
    puts "FAIL: $close_tapered($layer) tapered clock wire shapes on $layer closer to a neighbour than the LEF's spacing"
    incr failures
  }
}
foreach kind [lsort [array names neighbours]] {
  puts "clock_spacing: closest neighbour a $kind: $neighbours($kind) shapes"
}
puts "clock_spacing: figure: [expr {$listed}] of [llength $segments] wire shapes of [dict size $ruled_nets] ruled nets too close"
finish $failures
