# Procedures of the routed-database ECO rounds

namespace eval eco_lib {
  variable footprints [dict create]
  variable footprint_keys [dict create]
  variable start_time [clock seconds]
  variable wire_cap_per_um 0.204e-15
}

# Start a round: threads, clock, and a progress command with its message id
proc eco_lib::begin {message_id} {
  variable start_time
  set_thread_count $::env(NUM_CORES)
  set start_time [clock seconds]
  interp alias {} progress {} eco_lib::progress $message_id
}

proc eco_lib::elapsed {} {
  variable start_time
  return [expr {[clock seconds] - $start_time}]
}

proc eco_lib::progress {id message} {
  utl::info FLW $id [format "%s (%d s)" $message [elapsed]]
}

# Load a routed database with both corners, its extraction and the SDC
# The estimate for changed nets is the flow's own (the platform's values with
# the fitted layer values over them). The fillers come out, so that the
# legalizer has room for new and resized cells.
#
# No estimate is made: on a routed database the global router reads the
# detailed routes back and fails on some nets (RSZ-0074), and an estimate
# made before the extraction is read leaves the repair in an inconsistent
# state (EST-0104). Nets that the ECO changes lose their extracted
# parasitics, and the repair margins cover them. The extraction is read from
# a file: one made in this session would drop the router's patches from the
# database before it is routed again. The SDC is read once the wires are
# annotated, since the port budgets count from the register nearest the mean
# clock arrival, which the SDC finds when it is read.
proc eco_lib::load {odb spef sdc} {
  uplevel #0 [list read_db $odb]
  foreach script [list $::env(SCRIPTS_DIR)/read_liberty.tcl $::env(FLOW_DIR)/parasitics.tcl \
                    $::env(FLOW_DIR)/final_report_pre.tcl $::env(FASTROUTE_TCL)] {
    uplevel #0 [list source $script]
  }
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Report slack and electrical violations; return {setup hold} in ps
proc eco_lib::report_state {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  set setup [format %.2f [sta::worst_slack -max]]
  set hold [format %.2f [sta::worst_slack -min]]
  utl::info FLW 950 [format "%s: setup %s ps, hold %s ps, %d slew and %d capacitance violations" $label \
    $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [list $setup $hold]
}

# Give each master a key that changes only with its outline or pin shapes
# A threshold-voltage swap keeps the pin shapes, so its wires stay valid.
proc eco_lib::footprint {master} {
  variable footprints
  variable footprint_keys
  set name [$master getName]
  if {![dict exists $footprints $name]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set shapes [lsort $shapes]
    if {![dict exists $footprint_keys $shapes]} {
      dict set footprint_keys $shapes [dict size $footprint_keys]
    }
    dict set footprints $name [dict get $footprint_keys $shapes]
  }
  return [dict get $footprints $name]
}

# Record every net's pins with their cells' footprints and places
proc eco_lib::net_records {} {
  set records [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set record {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend record [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
                        [$inst getLocation] [$inst getOrient]]
    }
    dict set records [$net getName] [lsort $record]
  }
  return $records
}

# Record every cell's master and place
proc eco_lib::placements {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $placed
}

# Legalize only new and resized cells
# Cells whose footprint is unchanged since the placements record are locked,
# and new or resized cells keep a free site on each side, so that no
# unchanged pin loses its access point to a cell placed against it.
proc eco_lib::legalize {placed_before} {
  set block [ord::get_db_block]
  set locked {}
  set padded {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isFiller]} {
      continue
    }
    if {[dict exists $placed_before $name]} {
      set old_master [[ord::get_db] findMaster [lindex [dict get $placed_before $name] 0]]
      if {$old_master eq [$inst getMaster] || [footprint $old_master] == [footprint [$inst getMaster]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        continue
      }
    }
    lappend padded $name
  }
  utl::info FLW 957 "[llength $locked] unchanged cells locked for legalization"
  if {$padded ne {}} {
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  }
  utl::info FLW 978 "[llength $padded] new or resized cells padded by one site on each side"
  # Where a new cell finds no free site within 10 x 2 um of the repair's
  # place (the setup repair's one split-load buffer in run fold-220, DPL-0036),
  # the cells are legalized again within 40 x 8 um.
  if {[catch {detailed_placement -max_displacement {10 2}} message]} {
    utl::warn FLW 996 "legalization within 10 x 2 um failed ($message); legalizing again within 40 x 8 um"
    detailed_placement -max_displacement {40 8}
  }
  if {$padded ne {}} {
    set_placement_padding -instances [get_cells $padded] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Count new, resized and moved cells against the placements record
proc eco_lib::count_changes {placed_before} {
  set new_cells 0
  set resized_cells 0
  set moved_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} {
      incr new_cells
      continue
    }
    lassign [dict get $placed_before $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized_cells
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved_cells
    }
  }
  utl::info FLW 951 "$new_cells new cells, $resized_cells resized, $moved_cells moved"
}

# Names of the nets whose record changed
proc eco_lib::changed_nets {before after} {
  set changed {}
  dict for {name record} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $record} {
      lappend changed $name
    }
  }
  return $changed
}

# Stop when a round would reroute more than a share of the signal nets
proc eco_lib::check_reroute_limit {count percent} {
  set signal_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      incr signal_nets
    }
  }
  set limit [expr {int($signal_nets * $percent / 100.0)}]
  utl::info FLW 953 "$count nets to reroute, limit $limit ($percent% of $signal_nets signal nets)"
  if {$count > $limit} {
    utl::error FLW 954 "the ECO would reroute $count nets, more than $percent% of the $signal_nets signal nets ($limit); stopped before routing"
  }
}

# Estimate the wire of a net whose pins changed; returns {microns farads}
# The length is the half-perimeter of the pins' cells, and the capacitance
# 1.2 times that length for the branches at the fitted placement estimate of
# flow/layer_rc.tcl (0.204 fF/um, close to M5's and M6's). The resistance is
# left out, a few picoseconds on these nets.
proc eco_lib::wire_estimate {net} {
  variable wire_cap_per_um
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) +
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  return [list $length [expr {1.2 * $length * $wire_cap_per_um}]]
}

# Find a net or a pin by a name that the router or a report may have escaped
proc eco_lib::find {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "eco_lib: no [string tolower $kind] $name"
}

proc eco_lib::find_net {name} {
  return [find Net $name]
}

proc eco_lib::find_iterm {name} {
  return [find ITerm $name]
}

proc eco_lib::is_signal {net} {
  return [expr {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc eco_lib::unroute {names} {
  foreach name $names {
    set wire [[find_net $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The flow's detailed routing arguments
proc eco_lib::route_args {} {
  set args {}
  append_env_var args dbProcessNode -db_process_node 1
  append_env_var args OR_SEED -or_seed 1
  append_env_var args OR_K -or_k 1
  append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $args
}

# Read a detailed router's marker report into {layer x0 y0 x1 y1 nets}
proc eco_lib::read_markers {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set markers {}
  set nets {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $layer $x0 $y0 $x1 $y1 $nets]
    } elseif {[string trim $line] ne "" && ![regexp {^violation type:} $line]} {
      error "eco_lib: unread line in $path: $line"
    }
  }
  return $markers
}

# Signal nets of the cells that reach into any of the boxes (in microns)
# The markers' own nets are named in the report; these are the neighbours
# that the router needs to move as well. Clock nets are left alone, since
# rerouting one moves its registers' arrivals.
proc eco_lib::nets_near {boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes_dbu [lmap box $boxes {lmap value $box {expr {round($value * $dbu)}}}]
  set found {}
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    foreach box $boxes_dbu {
      lassign $box bx0 by0 bx1 by1
      if {[$bbox xMin] <= $bx1 && [$bbox xMax] >= $bx0 && [$bbox yMin] <= $by1 && [$bbox yMax] >= $by0} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[is_signal $net] && [$net getSigType] ne "CLOCK"} {
            lappend found [$net getName]
          }
        }
        break
      }
    }
  }
  return [lsort -unique $found]
}

# Signal nets of the cells of the named pins, clock nets left alone
proc eco_lib::cell_nets {pins} {
  set nets {}
  foreach pin $pins {
    foreach other [[[find_iterm $pin] getInst] getITerms] {
      if {[is_signal [$other getNet]] && [[$other getNet] getSigType] ne "CLOCK"} {
        lappend nets [[$other getNet] getName]
      }
    }
  }
  return $nets
}

# Fill, connect the supplies, and write the round's routed database
proc eco_lib::write_routed {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  if {![design_is_routed]} {
    error "eco_lib: unrouted nets left"
  }
  write_db $::env(RESULTS_DIR)/5_route.odb
}
