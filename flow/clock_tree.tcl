# Designed clock tree

# Not in main's build: the designed tree is deferred, and main's tree stage
# is release 1.1's. This script runs with the tree stage of commit c1ef62b
# (flow/config.mk, cts_pre.tcl and cts_post.tcl there), whose trials are in
# runs/clock-220.rst.

# Every flop is six cells from the clock port: the root driver at the pin,
# the trunk buffer, a quadrant buffer, a branch buffer, a tap and a leaf
# driver. A leaf driver is a buffer, or for gated flops a clock gate: a gate
# whose flops form a region of their own is cloned once for each leaf
# cluster of its flops, so that each copy drives its cluster directly. Gates
# whose flops interleave with other gates' flops stay at their decoder and
# take the tap's place, fed from the quadrant buffer through a bank buffer,
# with a leaf buffer for each cluster of their flops. Gated and ungated
# flops therefore arrive through the same number of cells without delay
# buffers.

namespace eval clock_tree {
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  variable created {}
}

proc clock_tree::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Items are {x y object} in database units
proc clock_tree::box {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc clock_tree::span {items} {
  variable dbu
  lassign [clock_tree::box $items] x0 y0 x1 y1
  return [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
}

proc clock_tree::centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]]
}

# Split items into parts of equal count, cutting across the longer side
proc clock_tree::split {items parts} {
  if {$parts <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  lassign [clock_tree::box $items] x0 y0 x1 y1
  set sorted [lsort -integer -index [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}] $items]
  set low [expr {$parts / 2}]
  set cut [expr {max(1, round([llength $sorted] * double($low) / $parts))}]
  return [concat [clock_tree::split [lrange $sorted 0 [expr {$cut - 1}]] $low] \
            [clock_tree::split [lrange $sorted $cut end] [expr {$parts - $low}]]]
}

# Split into clusters of at most size items and at most span um
proc clock_tree::clusters {items size span} {
  set found {}
  foreach part [clock_tree::split $items [expr {int(ceil([llength $items] / double($size)))}]] {
    if {[llength $part] > 1 && [clock_tree::span $part] > $span} {
      lappend found {*}[clock_tree::clusters $part [expr {int(ceil([llength $part] / 2.0))}] $span]
    } else {
      lappend found $part
    }
  }
  return $found
}

# Fold clusters of fewer than least items into the nearest other cluster
# A flop far from the rest would otherwise get a leaf driver of its own,
# whose light load makes it the tree's earliest.
proc clock_tree::merge_small {parts least} {
  set kept {}
  set small {}
  foreach part $parts {
    if {[llength $part] < $least && [llength $parts] > 1} {
      lappend small $part
    } else {
      lappend kept $part
    }
  }
  if {![llength $kept]} {
    return $parts
  }
  foreach part $small {
    lassign [clock_tree::centroid $part] x y
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $kept]} {incr index} {
      lassign [clock_tree::centroid [lindex $kept $index]] kept_x kept_y
      set distance [expr {abs($kept_x - $x) + abs($kept_y - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lset kept $best [concat [lindex $kept $best] $part]
  }
  return $kept
}

proc clock_tree::pin_item {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y $iterm]
}

# Create a cell and its output net, placed at a point
proc clock_tree::cell {master_name name x y output} {
  variable created
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_[string map {/ _ \\ "" \[ _ \] _} $name]]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend created $inst
  return $inst
}

proc clock_tree::connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc clock_tree::output_net {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [[$inst findITerm $pin] getNet]
}

proc clock_tree::input_pin {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Collect the flops of the ungated tree and of each clock gate
set block [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]
set leaf_size [clock_tree::setting CLOCK_LEAF_SIZE 24]
set leaf_span [clock_tree::setting CLOCK_LEAF_SPAN 24.0]
set gate_leaf_size [clock_tree::setting CLOCK_GATE_LEAF_SIZE 16]
set least_cluster [clock_tree::setting CLOCK_LEAST_CLUSTER 4]
set interleaved_span [clock_tree::setting CLOCK_INTERLEAVED_SPAN 40.0]
set interleaved_gates [clock_tree::setting CLOCK_INTERLEAVED_GATES {u_farrow/u_history/word_write* u_output/entry*}]
set leaf_buffer BUFx6f_ASAP7_75t_L
set tree_buffer BUFx24_ASAP7_75t_L
set tap_buffer BUFx16f_ASAP7_75t_L
set ungated {}
set gates {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set flops {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
          utl::error FLW 1011 "[$inst getName] drives the clock gate [[$load getInst] getName]"
        }
        lappend flops [clock_tree::pin_item $load]
      }
    }
    dict set gates [$inst getName] $flops
  } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend ungated [clock_tree::pin_item $iterm]
  } else {
    utl::error FLW 1012 "the clock port drives [$iterm getName /], neither a flop nor a clock gate"
  }
}
utl::info FLW 1013 "[llength $ungated] ungated flops and [dict size $gates] clock gates on the clock port"

# Cluster each gate's flops and clone the gate per cluster
# The history word gates and the output FIFO entry gates share their
# decoders, and each one's flops spread across its whole register array
# among the other words' flops: a history word's 32 flops need about nine
# clusters of 24 um, where their count alone asks for two. Such a gate keeps
# its place beside its decoder and gets a leaf buffer for each cluster.
set leaf_drivers {}
set banked {}
set counts {own 0 cloned 0 copies 0 interleaved 0 leaf_buffers 0}
set index 0
dict for {gate_name flops} $gates {
  set gate [$block findInst $gate_name]
  set parts [clock_tree::merge_small [clock_tree::clusters $flops $gate_leaf_size $leaf_span] $least_cluster]
  set wanted [expr {int(ceil([llength $flops] / double($gate_leaf_size)))}]
  set interleaved 0
  foreach pattern $interleaved_gates {
    if {[string match $pattern $gate_name]} {
      set interleaved 1
    }
  }
  utl::info FLW 1019 [format "%s: %d flops over %.1f um, %d clusters for %d by count, %s" $gate_name [llength $flops] \
    [clock_tree::span $flops] [llength $parts] $wanted [expr {$interleaved ? "interleaved" : "cloned per cluster"}]]
  if {!$interleaved} {
    set copy 0
    foreach part $parts {
      if {$copy == 0} {
        set driver $gate
      } else {
        set driver [odb::dbInst_create $block [$gate getMaster] ${gate_name}_clone$copy]
        foreach pin {ENA SE} {
          [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block clknet_[string map {/ _ \\ "" \[ _ \] _} $gate_name]_clone$copy]
        $net setSigType CLOCK
        [$driver findITerm GCLK] connect $net
        lappend clock_tree::created $driver
        dict incr counts copies
      }
      set net [[$driver findITerm GCLK] getNet]
      foreach item $part {
        clock_tree::connect [lindex $item 2] $net
      }
      lassign [clock_tree::centroid $part] x y
      $driver setLocation $x $y
      $driver setPlacementStatus PLACED
      lappend leaf_drivers [list $x $y [clock_tree::input_pin $driver]]
      incr copy
    }
    dict incr counts [expr {$copy == 1 ? "own" : "cloned"}]
  } else {
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach part [clock_tree::merge_small [clock_tree::clusters $flops $leaf_size $interleaved_span] $least_cluster] {
      lassign [clock_tree::centroid $part] x y
      set buffer [clock_tree::cell $leaf_buffer clkbuf_leaf_$index $x $y Y]
      [$buffer findITerm A] connect $gated_net
      foreach item $part {
        clock_tree::connect [lindex $item 2] [clock_tree::output_net $buffer]
      }
      incr index
      dict incr counts leaf_buffers
    }
    lappend banked [clock_tree::pin_item [$gate findITerm CLK]]
    dict incr counts interleaved
  }
}

# Buffer the ungated flops in clusters
foreach part [clock_tree::merge_small [clock_tree::clusters $ungated $leaf_size $leaf_span] $least_cluster] {
  lassign [clock_tree::centroid $part] x y
  set buffer [clock_tree::cell $leaf_buffer clkbuf_leaf_$index $x $y Y]
  foreach item $part {
    clock_tree::connect [lindex $item 2] [clock_tree::output_net $buffer]
  }
  lappend leaf_drivers [list $x $y [$buffer findITerm A]]
  incr index
  dict incr counts leaf_buffers
}
utl::info FLW 1014 "leaf drivers: $counts, [llength $leaf_drivers] under the taps"

# Build the top tree over the leaf drivers
# The root stands at the clock pin and the trunk buffer at the centroid of
# all leaf drivers. Below the trunk, each level splits its leaf drivers into
# four groups of equal count, cutting across the longer side twice, as an
# H-tree does: quadrants, branches and taps. Each buffer stands at the
# centroid of the leaf drivers that it serves.
set core [$block getCoreArea]
set pin_bbox [[$block findBTerm clk] getBBox]
set root_x [expr {([$pin_bbox xMin] + [$pin_bbox xMax]) / 2}]
set root_y [expr {[$core yMin] + round(0.6 * $clock_tree::dbu)}]
set root [clock_tree::cell $tree_buffer clkbuf_root $root_x $root_y Y]
$port_net setSigType CLOCK
[$root findITerm A] connect $port_net
lassign [clock_tree::centroid $leaf_drivers] x y
set trunk [clock_tree::cell $tree_buffer clkbuf_trunk $x $y Y]
[$trunk findITerm A] connect [clock_tree::output_net $root]
set quadrants {}
set parents [list [list $trunk $leaf_drivers]]
foreach level {quadrant branch tap} {
  set children {}
  foreach parent $parents {
    lassign $parent driver items
    set index 0
    foreach part [clock_tree::split $items 4] {
      lassign [clock_tree::centroid $part] x y
      set name clkbuf_${level}_[string map {clkbuf_quadrant_ "" clkbuf_branch_ "" clkbuf_trunk ""} [$driver getName]]$index
      set buffer [clock_tree::cell [expr {$level eq "tap" ? $tap_buffer : $tree_buffer}] $name $x $y Y]
      [$buffer findITerm A] connect [clock_tree::output_net $driver]
      lappend children [list $buffer $part]
      if {$level eq "quadrant"} {
        lappend quadrants [list $x $y $buffer]
      }
      incr index
    }
  }
  set parents $children
}
foreach parent $parents {
  lassign $parent tap items
  foreach item $items {
    clock_tree::connect [lindex $item 2] [clock_tree::output_net $tap]
  }
}

# Feed the interleaved gates through bank buffers from the nearest quadrant
if {[llength $banked]} {
  set bank_index 0
  set families {}
  foreach item $banked {
    regsub -all {\\?\[[0-9]+\\?\]} [[[lindex $item 2] getInst] getName] {} family
    dict lappend families $family $item
  }
  set banks {}
  dict for {family members} $families {
    lappend banks {*}[clock_tree::clusters $members 8 [expr {2 * $leaf_span}]]
  }
  foreach bank $banks {
    lassign [clock_tree::centroid $bank] x y
    set nearest {}
    foreach quadrant $quadrants {
      set distance [expr {abs([lindex $quadrant 0] - $x) + abs([lindex $quadrant 1] - $y)}]
      if {$nearest eq {} || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [lindex $quadrant 2]]
      }
    }
    set bank_buffer [clock_tree::cell $tap_buffer clkbuf_bank_$bank_index $x $y Y]
    [$bank_buffer findITerm A] connect [clock_tree::output_net [lindex $nearest 1]]
    foreach item $bank {
      clock_tree::connect [lindex $item 2] [clock_tree::output_net $bank_buffer]
    }
    incr bank_index
  }
  utl::info FLW 1015 "[llength $banked] interleaved gates on $bank_index bank buffers"
}
utl::info FLW 1016 "[llength $clock_tree::created] tree cells created"

# Size each level for slew, leaves first
# Every driver starts at the smallest size of its family and steps up until
# its loads' slew is within the target. A swap changes pin capacitances
# only, so the timer updates without a new wire estimate. The root, trunk,
# quadrant and branch buffers are BUFx24: they are few, and they carry the
# long wires that set the insertion delay.
proc clock_tree::worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [sta::find_pin [$iterm getName /]] slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

# Estimate the wires of every clock net and clock-gate input
# Once a session holds an estimate, estimate_parasitics only updates the
# nets that the timer saw change, and the nets that this script creates or
# rewires through the database get no wires at all (0 fF on the trunk in
# the tree stage). Each such net is estimated by itself here.
proc clock_tree::estimate {} {
  estimate_parasitics -placement
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      foreach pin {ENA SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] 1
        }
      }
    }
  }
  foreach name [dict keys $nets] {
    est::estimate_parasitic_net [sta::find_net $name]
  }
}

# Recompute every delay and slew
# In the tree stage's session the timer kept old slews at the new cells'
# pins after a swap (taps read 59.5 ps where a new session read 107.9), so
# every measurement after a batch of swaps starts from a full update.
proc clock_tree::refresh {} {
  sta::delays_invalid
  sta::find_timing -full_update
}

# Flop drivers are held to the sink target, other drivers to the tree's
proc clock_tree::target {inst leaf_target tree_target} {
  if {[clock_tree::level $inst] eq "leaf"} {
    return $leaf_target
  }
  if {[clock_tree::level $inst] in {root trunk quadrant branch}} {
    return [expr {min($tree_target, [clock_tree::setting CLOCK_TOP_SLEW 45.0])}]
  }
  if {[clock_tree::level $inst] ne "gate"} {
    return $tree_target
  }
  foreach iterm [[clock_tree::output_net $inst] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return $leaf_target
    }
  }
  return $tree_target
}

proc clock_tree::level {inst} {
  if {[regexp {^clkbuf_(root|trunk|quadrant|branch|tap|bank|ram|leaf)_?} [$inst getName] -> level]} {
    return $level
  }
  return gate
}

proc clock_tree::drivers {} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]] && [regexp {^clkbuf_(root|trunk|quadrant|branch|tap|bank|ram|leaf)} [$inst getName]]} {
      dict lappend found [clock_tree::level $inst] $inst
    } elseif {[string match ICG* $master] && [[$inst findITerm CLK] getNet] ne "NULL" &&
              ![dict exists $::ram_clock_gates [$inst getName]]} {
      dict lappend found gate $inst
    }
  }
  return $found
}

proc clock_tree::size {leaf_target tree_target} {
  set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set gates {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
             ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_L}
  set drivers [clock_tree::drivers]
  foreach level {leaf gate tap bank branch quadrant trunk root} {
    if {![dict exists $drivers $level]} {
      continue
    }
    set cells [dict get $drivers $level]
    foreach inst $cells {
      set family [expr {[string match ICG* [[$inst getMaster] getName]] ? $gates : $buffers}]
      $inst swapMaster [[ord::get_db] findMaster [lindex $family [expr {$level in {root trunk quadrant branch} ? [llength $family] - 1 : 0}]]]
    }
    clock_tree::estimate
    set steps 0
    while {[llength $cells]} {
      clock_tree::refresh
      set over {}
      foreach inst $cells {
        set family [expr {[string match ICG* [[$inst getMaster] getName]] ? $gates : $buffers}]
        set size [lsearch -exact $family [[$inst getMaster] getName]]
        if {$size < [llength $family] - 1 &&
            [clock_tree::worst_load_slew [clock_tree::output_net $inst]] > [clock_tree::target $inst $leaf_target $tree_target]} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $family [expr {$size + 1}]]]
          lappend over $inst
        }
      }
      set cells $over
      incr steps [llength $over]
    }
    set worst 0.0
    set sizes {}
    foreach inst [dict get $drivers $level] {
      set worst [expr {max($worst, [clock_tree::worst_load_slew [clock_tree::output_net $inst]])}]
      dict incr sizes [[$inst getMaster] getName]
    }
    utl::info FLW 1017 [format "%s: %d drivers, %d size steps, worst load slew %.1f ps, sizes %s" \
      $level [llength [dict get $drivers $level]] $steps $worst $sizes]
  }
}

# Balance the subtrees on their mean flop arrival, from the top down
# Each driver whose flops arrive on average more than tolerance after the
# mean of all flops steps up a size, and one that arrives more than
# tolerance before it steps down, as long as its loads stay within the
# level's slew target. Within a pass a driver moves one way only, since the
# steps are coarse and it would otherwise swing about its place. The
# interleaved gates keep their slew sizes: their banks and leaf buffers
# balance them.
proc clock_tree::arrival {pin_name} {
  set found [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin_name] vertices] 0] rise]
  if {![dict exists $found clk]} {
    return ""
  }
  return [lindex [dict values [dict get $found clk]] 0]
}

proc clock_tree::subtree_flops {net} {
  set flops {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend flops [$iterm getName /]
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        lappend queue [clock_tree::output_net $inst]
      }
    }
  }
  return $flops
}

proc clock_tree::balance {leaf_target tree_target tolerance rounds} {
  set buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
               BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set gates {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
             ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_L}
  set drivers [clock_tree::drivers]
  set subtrees {}
  foreach level {bank branch tap gate leaf} {
    if {[dict exists $drivers $level]} {
      foreach inst [dict get $drivers $level] {
        dict set subtrees [$inst getName] [clock_tree::subtree_flops [clock_tree::output_net $inst]]
      }
    }
  }
  foreach levels {{bank branch} {tap gate} {gate leaf} {tap gate} {gate leaf}} {
    set directions {}
    for {set round 1} {$round <= $rounds} {incr round} {
      clock_tree::refresh
      lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
      set mean [lindex [dict values $mean_arrival] 0]
      set moves {}
      foreach level $levels {
        if {![dict exists $drivers $level]} {
          continue
        }
        foreach inst [dict get $drivers $level] {
          set flops [dict get $subtrees [$inst getName]]
          if {![llength $flops] || ([clock_tree::level $inst] eq "gate" &&
                                    [clock_tree::target $inst $leaf_target $tree_target] != $leaf_target)} {
            continue
          }
          set sum 0.0
          foreach flop $flops {
            set sum [expr {$sum + [clock_tree::arrival $flop]}]
          }
          set offset [expr {$sum / [llength $flops] - $mean}]
          set target [clock_tree::target $inst $leaf_target $tree_target]
          set family [expr {[string match ICG* [[$inst getMaster] getName]] ? $gates : $buffers}]
          set size [lsearch -exact $family [[$inst getMaster] getName]]
          set next [lindex $family [expr {$size + 1}]]
          set last [expr {[dict exists $directions [$inst getName]] ? [dict get $directions [$inst getName]] : ""}]
          if {$offset > $tolerance && $next ne "" && $last ne "down" &&
              !([string match *DC* $next] && $target == $leaf_target)} {
            lappend moves [list $inst [$inst getMaster] up]
            $inst swapMaster [[ord::get_db] findMaster $next]
          } elseif {$offset < -$tolerance && $size > 0 && $last ne "up"} {
            lappend moves [list $inst [$inst getMaster] down]
            $inst swapMaster [[ord::get_db] findMaster [lindex $family [expr {$size - 1}]]]
          }
        }
      }

      # Undo the moves that break a slew target
      # A smaller driver must still hold its own loads, and a larger one
      # must leave its parent's loads within the parent's target.
      clock_tree::refresh
      set up 0
      set down 0
      foreach move $moves {
        lassign $move inst master direction
        if {$direction eq "down"} {
          set net [clock_tree::output_net $inst]
          set limit [clock_tree::target $inst $leaf_target $tree_target]
        } else {
          set net [[clock_tree::input_pin $inst] getNet]
          set limit [clock_tree::target [[$net getFirstOutput] getInst] $leaf_target $tree_target]
        }
        if {[clock_tree::worst_load_slew $net] > $limit} {
          $inst swapMaster $master
        } else {
          dict set directions [$inst getName] $direction
          incr $direction
        }
      }
      utl::info FLW 1018 [format "balance %s round %d: mean %.1f ps, %d up, %d down" $levels $round [expr {$mean * 1e12}] $up $down]
      if {!$up && !$down} {
        break
      }
    }
  }
}

# Step up every driver whose loads are over its target, leaves first
proc clock_tree::repair_slew {leaf_target tree_target} {
  set buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
               BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set gates {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R
             ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_L}
  set drivers [clock_tree::drivers]
  for {set pass 1} {$pass <= 4} {incr pass} {
    clock_tree::refresh
    set stepped 0
    foreach level {leaf gate tap bank branch quadrant trunk root} {
      if {![dict exists $drivers $level]} {
        continue
      }
      foreach inst [dict get $drivers $level] {
        set family [expr {[string match ICG* [[$inst getMaster] getName]] ? $gates : $buffers}]
        set next [lindex $family [expr {[lsearch -exact $family [[$inst getMaster] getName]] + 1}]]
        if {$next ne "" && [clock_tree::worst_load_slew [clock_tree::output_net $inst]] > [clock_tree::target $inst $leaf_target $tree_target]} {
          $inst swapMaster [[ord::get_db] findMaster $next]
          incr stepped
        }
      }
    }
    utl::info FLW 1023 "slew repair pass $pass: $stepped drivers stepped up"
    if {!$stepped} {
      break
    }
  }
}

# Report each level's worst load slew and the flops' arrival spread
proc clock_tree::report {} {
  clock_tree::estimate
  clock_tree::refresh
  set drivers [clock_tree::drivers]
  foreach level {root trunk quadrant branch bank ram tap gate leaf} {
    if {![dict exists $drivers $level]} {
      continue
    }
    set worst 0.0
    foreach inst [dict get $drivers $level] {
      set worst [expr {max($worst, [clock_tree::worst_load_slew [clock_tree::output_net $inst]])}]
    }
    utl::info FLW 1021 [format "%s: %d drivers, worst load slew %.1f ps" $level [llength [dict get $drivers $level]] $worst]
  }
  lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
  set corner [lindex [dict keys $mean_arrival] 0]
  set times [lmap corners [dict values $register_pins] {dict get $corners $corner}]
  utl::info FLW 1022 [format "%s: %d flops, insertion delay min %.1f mean %.1f max %.1f ps" $corner [llength $times] \
    [expr {[tcl::mathfunc::min {*}$times] * 1e12}] [expr {[dict get $mean_arrival $corner] * 1e12}] [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
}
