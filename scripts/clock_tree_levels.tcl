# Clock tree by level

# Each corner is measured in an openroad session of its own, as sign-off
# times it. Every arrival is taken midway between early and late, as the
# SDC's at_mean_arrival and the clock-tree report take it, so a cell or wire
# delay here is the difference of two such arrivals.

set project [file dirname [file dirname [file normalize [info script]]]]

proc say {text} {
  puts "clock_tree_levels: $text"
  flush stdout
}

proc fail {text} {
  puts "FAIL: $text"
  puts "clock_tree_levels: FAIL"
  exit 1
}

source $project/scripts/check_inputs.tcl

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Check the inputs
set database [need_file CHECK_ODB]
set sdc [setting CHECK_SDC $project/constraints/pasilla_chz.sdc]
if {![file exists $sdc]} {
  fail "the SDC $sdc does not exist"
}
set spef [setting CHECK_SPEF ""]
set parasitics [setting CHECK_PARASITICS [expr {$spef eq "" ? "placement" : "spef"}]]
if {$parasitics ni {placement global_route spef}} {
  fail "CHECK_PARASITICS is $parasitics, not placement, global_route or spef"
}
if {$parasitics eq "spef"} {
  need_file CHECK_SPEF
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set corners [setting CHECK_CORNERS SS]
set path_count [setting CHECK_PATH_COUNT 20]
if {![string is integer -strict $path_count] || $path_count < 1} {
  fail "CHECK_PATH_COUNT is $path_count, not a count"
}
set threads [setting CHECK_THREADS 4]

# Run each corner in a session of its own
if {![info exists ::env(CHECK_CORNER)]} {
  set work [file normalize [setting CHECK_WORK clock_tree_levels]]
  file mkdir $work
  say "database $database, parasitics $parasitics[expr {$parasitics eq "spef" ? " ($spef)" : ""}]"
  set failures 0
  foreach corner $corners {
    set log $work/clock_tree_levels_$corner.log
    set table $work/levels_$corner.txt
    file delete $table
    say "measuring $corner (log $log)"
    set status [catch {exec env CHECK_CORNER=$corner CHECK_PARASITICS=$parasitics CHECK_WORK=$work \
                          openroad -no_init -no_splash -exit -threads $threads [info script] > $log 2>@1} message]
    set handle [open $log]
    foreach line [split [read $handle] \n] {
      if {[regexp {^(clock_tree_levels:|FAIL:|\[ERROR)} $line] && ![regexp {^clock_tree_levels: (FAIL|done)$} $line]} {
        puts $line
      }
    }
    close $handle
    if {$status} {
      puts "FAIL: $corner did not finish (see $log)"
      incr failures
    } elseif {![file exists $table]} {
      puts "FAIL: $corner wrote no $table"
      incr failures
    }
  }
  if {$failures} {
    puts "clock_tree_levels: FAIL"
    exit 1
  }
  say "done"
  exit 0
}

# Read the corner's libraries and the database
set corner $::env(CHECK_CORNER)
source $project/scripts/corner_libraries.tcl
if {[catch {corner_libraries $corner} libraries]} {
  fail $libraries
}
foreach library $libraries {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::SIGNOFF_MODE func
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set ::env(FLOW_DIR) $project/flow

# Annotate the parasitics
# An estimate needs the clocks defined first, so the SDC is read before the
# tree is taken as built and again after, as the clock tree step does.
if {$parasitics eq "spef"} {
  read_spef $spef
} else {
  read_sdc $sdc
  source $project/flow/parasitics.tcl
  set_wire_rc -clock -layers [setting CHECK_CLOCK_LAYERS {M6 M7}]
  if {$parasitics eq "global_route"} {
    set guided 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]]} {
        incr guided
      }
    }
    if {!$guided} {
      fail "$database has no global-route guides"
    }
    if {[catch {estimate_parasitics -global_routing} message]} {
      fail "global-route estimate: $message"
    }
  } else {
    estimate_parasitics -placement
  }
}
set ::clock_tree_built 1
read_sdc $sdc
if {$parasitics ne "spef"} {
  estimate_parasitics [expr {$parasitics eq "global_route" ? "-global_routing" : "-placement"}]
}

# Measure every register clock pin
lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
if {[dict size $register_pins] == 0} {
  fail "$corner: no register clock arrival"
}
say "$corner: $parasitics parasitics, [dict size $register_pins] register clock pins"

# Collect the tables for the corner's file
set report_lines {}

proc emit {line} {
  lappend ::report_lines $line
  say $line
}

# Print a table with aligned columns
# columns is a list of {heading l|r}; a row is a list of cells.
proc print_table {title columns rows} {
  set widths [lmap column $columns {string length [lindex $column 0]}]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  emit ""
  emit $title
  emit ""
  foreach line [list [lmap column $columns {lindex $column 0}] {} {*}$rows] {
    if {$line eq {}} {
      set line [lmap width $widths {string repeat - $width}]
    }
    set cells {}
    foreach cell $line column $columns width $widths {
      lappend cells [format [expr {[lindex $column 1] eq "r" ? "%*s" : "%-*s"}] $width $cell]
    }
    emit [string trimright [join $cells "  "]]
  }
}

proc spread {values {unit ps}} {
  if {![llength $values]} {
    return "-"
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set average [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
  if {$unit eq "ps"} {
    return "[ps $low]/[ps $average]/[ps $high]"
  }
  return [format "%d/%.1f/%d" $low $average $high]
}

proc average {values} {
  if {![llength $values]} {
    return "-"
  }
  return [ps [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]]
}

proc highest {values} {
  if {![llength $values]} {
    return "-"
  }
  return [ps [tcl::mathfunc::max {*}$values]]
}

proc by_master {counts} {
  set sorted [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $counts]]
  return [join [lmap {master count} $sorted {string cat "$count " $master}] {, }]
}

# Drop the escapes before name indices
proc display {name} {
  regsub -all {\\([][])} $name {\1} name
  return $name
}

# Arrival of an edge at a pin, in seconds, or empty
set arrivals {}

proc arrival {pin edge} {
  set key [sta::get_full_name $pin]/$edge
  if {![dict exists $::arrivals $key]} {
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge]
    dict set ::arrivals $key [expr {[dict exists $found clk] ? [lindex [dict values [dict get $found clk]] 0] : ""}]
  }
  return [dict get $::arrivals $key]
}

proc iterm_pin {iterm} {
  set pin [sta::find_pin [$iterm getName /]]
  if {$pin eq "" || $pin eq "NULL"} {
    fail "no timing pin for [$iterm getName /]"
  }
  return $pin
}

proc measured {pin edge} {
  set time [arrival $pin $edge]
  if {$time eq ""} {
    fail "$::corner: no clock arrival at [sta::get_full_name $pin] ($edge)"
  }
  return $time
}

# Length of a net in microns, routed or by the half-perimeter of its pins
# A routed length adds up the centre lines of the wire's paths from point to
# point, vias taking none.
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_shape [odb::dbWirePathShape]

proc net_length {net kind} {
  if {$kind eq "routed"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return ""
    }
    set length 0
    $::wire_paths begin $wire
    while {[$::wire_paths getNextPath $::wire_path]} {
      set point [$::wire_path cget -point]
      set x [$point getX]
      set y [$point getY]
      while {[$::wire_paths getNextShape $::wire_shape]} {
        set point [$::wire_shape cget -point]
        incr length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
        set x [$point getX]
        set y [$point getY]
      }
    }
    return [expr {double($length) / $::dbu}]
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

# Walk the tree from the clock port
# The walk passes buffers, inverters, hold buffers and clock gates. The tree
# builder hangs dummy loads (clkload*) on the nets to even out their load:
# inverters or clock inverters whose output drives nothing. They are loads
# here, not tree cells.
source $project/flow/clock_walk.tcl
set tree_buffers {^(BUF|INV|HB)}
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "$corner: the database has no clock port clk on a net"
}
set port_net [[$port getNet] getName]
set walk [clock_walk::loads $block $tree_buffers]
set nets [dict create $port_net [dict create level 0 edge rise input "" object [$port getNet]]]
set tree_cells {}
set sinks {}
dict for {net loads} $walk {
  set name [$net getName]
  if {![dict exists $nets $name]} {
    fail "$corner: the walk reached $name before its driver"
  }
  set level [dict get $nets $name level]
  set edge [dict get $nets $name edge]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [clock_walk::next_pin $iterm $tree_buffers]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set turned [expr {[regexp {^(INV|CKINV)} $master] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
      dict set nets [[$output getNet] getName] [dict create level [expr {$level + 1}] edge $turned input $iterm \
                                                  object [$output getNet]]
      dict set tree_cells [$inst getName] [dict create master $master level [expr {$level + 1}] input $iterm \
                                              output $output net [[$output getNet] getName]]
      continue
    }
    set connected 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set connected 1
      }
    }
    if {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {!$connected} {
      set kind dummy
    } else {
      set kind other
    }
    dict set sinks [$iterm getName /] [dict create kind $kind iterm $iterm net $name master $master]
  }
}
if {![dict size $tree_cells]} {
  fail "$corner: the clock port drives no tree cell"
}

# Tie the register clock pins to the walk
set flops {}
set off_tree {}
foreach pin [dict keys $register_pins] {
  set name [sta::get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $nets [[$iterm getNet] getName]]} {
    lappend off_tree $name
    continue
  }
  lappend flops [list $name [lindex [dict values [dict get $register_pins $pin]] 0] [[$iterm getNet] getName] $pin]
  if {[dict exists $sinks [$iterm getName /]]} {
    dict set sinks [$iterm getName /] kind flop
  }
}
if {[llength $off_tree]} {
  fail "$corner: [llength $off_tree] register clock pins are off the tree walk, first [lindex $off_tree 0]"
}
set flops [lsort -real -index 1 $flops]
set other_sinks {}
dict for {name sink} $sinks {
  if {[dict get $sink kind] eq "other"} {
    dict incr other_sinks "[dict get $sink master]/[[[dict get $sink iterm] getMTerm] getName]"
  }
}
if {[dict size $other_sinks]} {
  say "$corner: loads that are neither tree cells, registers, register files nor dummy loads: [by_master $other_sinks]"
}

# Return the tree cells from the port to a net, port side first
proc tree_path {net} {
  set cells {}
  while {[set input [dict get $::nets $net input]] ne ""} {
    set cells [linsert $cells 0 [[$input getInst] getName]]
    set net [[$input getNet] getName]
  }
  return $cells
}

# Add each register to the nets above it
set under {}
foreach flop $flops {
  lassign $flop name time net
  set net_name $net
  while {1} {
    dict lappend under $net_name $time
    set input [dict get $nets $net_name input]
    if {$input eq ""} {
      break
    }
    set net_name [[$input getNet] getName]
  }
}

# Tell routed lengths from estimates
set routed 0
set guided 0
dict for {name net} $nets {
  if {[[dict get $net object] getWire] ne "NULL"} {
    incr routed
  }
  if {[llength [[dict get $net object] getGuides]]} {
    incr guided
  }
}
if {$routed == [dict size $nets]} {
  set length_kind routed
  set length_label "routed length (sum of the dbWire segments of each net)"
} elseif {$routed == 0} {
  set length_kind estimate
  set length_label "half-perimeter of each net's pins (no routed wires in the database[expr {$guided ? ", only global-route guides" : ""}])"
} else {
  fail "$corner: $routed of [dict size $nets] tree nets have routed wires; the lengths would mix routing and estimate"
}
say "$corner: wire lengths: $length_label"

# Measure each level
set level_drivers {}
foreach {name net} $nets {
  set level [dict get $net level]
  set edge [dict get $net edge]
  set object [dict get $net object]
  set input [dict get $net input]
  if {$input eq ""} {
    set driver_pin [sta::get_port_pin [get_ports clk]]
    dict lappend level_drivers $level "port clk"
  } else {
    set cell [dict get $tree_cells [[$input getInst] getName]]
    set driver_pin [iterm_pin [dict get $cell output]]
    set input_edge [dict get $nets [[$input getNet] getName] edge]
    dict lappend level_drivers $level [dict get $cell master]
    dict lappend cell_delays $level [expr {[measured $driver_pin $edge] - [measured [iterm_pin $input] $input_edge]}]
  }
  set start [measured $driver_pin $edge]
  set loads [dict get $walk $object]
  dict lappend fanouts $level [llength $loads]
  dict lappend lengths $level [net_length $object $length_kind]
  dict incr level_flops $level 0
  set delays {}
  foreach iterm $loads {
    lappend delays [expr {[measured [iterm_pin $iterm] $edge] - $start}]
    dict lappend wire_delays $level [lindex $delays end]
    if {[dict exists $sinks [$iterm getName /]] && [dict get $sinks [$iterm getName /] kind] eq "flop"} {
      dict incr level_flops $level
    }
  }
  dict set nets $name wire_delay [expr {[tcl::mathop::+ 0.0 {*}$delays] / max(1, [llength $delays])}]
}

# Print the levels
set rows {}
foreach level [lsort -integer [dict keys $level_drivers]] {
  set masters {}
  foreach master [dict get $level_drivers $level] {
    dict incr masters $master
  }
  set level_lengths [dict get $lengths $level]
  set delays [expr {[dict exists $cell_delays $level] ? [dict get $cell_delays $level] : {}}]
  lappend rows [list $level [llength $level_lengths] [spread [dict get $fanouts $level] count] [dict get $level_flops $level] \
                  [format %.1f [tcl::mathop::+ 0.0 {*}$level_lengths]] [format %.1f [tcl::mathfunc::max {*}$level_lengths]] \
                  [average $delays] [highest $delays] \
                  [average [dict get $wire_delays $level]] [highest [dict get $wire_delays $level]] [by_master $masters]]
}
print_table "Levels at $corner ($parasitics parasitics; level = tree cells between the port and the net; wire: $length_label)" \
  {{level r} {nets r} {{loads min/mean/max} r} {flops r} {{wire um} r} {{longest net um} r} {{cell ps mean} r} {{cell ps max} r}
   {{wire ps mean} r} {{wire ps max} r} {drivers l}} $rows
emit ""
emit "The port's arrival is its clock's edge; the SDC's driving cell on the port adds its delay on the way to level 0's loads,"
emit "so level 0's wire delay holds it."

# Group the clock gates
# Gates whose names differ only in indices form one group. A register goes
# with the last gate above it.
proc group_name {name} {
  regsub -all {\\?\[[0-9]+\\?\]} $name {[*]} name
  return $name
}

proc last_gate {path} {
  set gates [lmap cell $path {expr {[string match ICG* [dict get $::tree_cells $cell master]] ? $cell : [continue]}}]
  if {[llength $gates] > 1} {
    incr ::nested
  }
  return [lindex $gates end]
}

set nested 0
foreach flop $flops {
  lassign $flop name time net
  set path [tree_path $net]
  set gate [last_gate $path]
  set key [list [expr {$gate eq "" ? "ungated" : [group_name $gate]}] registers]
  dict lappend group_times $key $time
  dict lappend group_depths $key [llength $path]
  dict set group_gates $key $gate 1
}
dict for {name sink} $sinks {
  if {[dict get $sink kind] ne "macro"} {
    continue
  }
  set path [tree_path [dict get $sink net]]
  set gate [last_gate $path]
  set key [list [expr {$gate eq "" ? "ungated" : [group_name $gate]}] "register-file pins"]
  dict lappend group_times $key [measured [iterm_pin [dict get $sink iterm]] [dict get $nets [dict get $sink net] edge]]
  dict lappend group_depths $key [llength $path]
  dict set group_gates $key $gate 1
}
set rows {}
foreach key [lsort -command {apply {{a b} {
    expr {[lindex $a 0] eq "ungated" ? -1 : [lindex $b 0] eq "ungated" ? 1 : [string compare $a $b]}}}} [dict keys $group_times]] {
  set gates [dict keys [dict get $group_gates $key]]
  set gate_levels [lmap gate $gates {expr {$gate eq "" ? [continue] : [dict get $tree_cells $gate level]}}]
  set depths [dict get $group_depths $key]
  lappend rows [list [display [lindex $key 0]] [expr {[llength $gate_levels] ? [llength $gate_levels] : "-"}] \
                  [spread $gate_levels count] [lindex $key 1] [llength $depths] [spread $depths count] [spread [dict get $group_times $key]]]
}
print_table "Gated subtrees against the ungated tree at $corner (gate level and depth = tree cells from the port to the gate's output and to the sink)" \
  {{{gate group} l} {gates r} {{gate level min/mean/max} r} {sinks l} {count r} {{depth min/mean/max} r}
   {{insertion ps min/mean/max} r}} $rows
if {$nested} {
  say "$corner: $nested sinks sit below more than one clock gate; each goes with its last gate"
}

# Find the delay buffers
# The tree builder names its delay buffers delaybuf_* and taps branches off
# its delay lines, so such a buffer may drive several cells. A buffer that
# drives one tree cell and nothing else delays that branch as well, whatever
# its name.
proc delay_buffer {cell} {
  if {![regexp {^(BUF|HB)} [dict get $::tree_cells $cell master]]} {
    return 0
  }
  if {[string match delaybuf_* [lindex [split $cell /] end]]} {
    return 1
  }
  set loads [dict get $::walk [dict get $::nets [dict get $::tree_cells $cell net] object]]
  return [expr {[llength $loads] == 1 && [dict exists $::tree_cells [[[lindex $loads 0] getInst] getName]]}]
}

proc driver_cell {net} {
  set input [dict get $::nets $net input]
  return [expr {$input eq "" ? "" : [[$input getInst] getName]}]
}

proc times_under {net} {
  return [expr {[dict exists $::under $net] ? [dict get $::under $net] : {}}]
}

proc describe_loads {net} {
  set cells {}
  set other {}
  foreach iterm [dict get $::walk [dict get $::nets $net object]] {
    set name [[$iterm getInst] getName]
    if {[dict exists $::tree_cells $name]} {
      lappend cells "[display $name] ([dict get $::tree_cells $name master])"
    } else {
      dict incr other [expr {[dict exists $::sinks [$iterm getName /]] ? [dict get $::sinks [$iterm getName /] kind] : "other"}]
    }
  }
  set parts [expr {[llength $cells] <= 2 ? $cells : [list "[llength $cells] tree cells"]}]
  dict for {kind count} $other {
    lappend parts "$count $kind"
  }
  return [join $parts {, }]
}

set rows {}
set lines {}
foreach cell [dict keys $tree_cells] {
  if {![delay_buffer $cell]} {
    continue
  }
  set values [dict get $tree_cells $cell]
  set input_net [[[dict get $values input] getNet] getName]
  set start [measured [iterm_pin [dict get $values input]] [dict get $nets $input_net edge]]
  set output [measured [iterm_pin [dict get $values output]] [dict get $nets [dict get $values net] edge]]
  set added [expr {$output - $start + [dict get $nets [dict get $values net] wire_delay]}]
  set below [times_under [dict get $values net]]
  set beside [times_under $input_net]
  set beside_count [expr {[llength $beside] - [llength $below]}]
  set beside_mean [expr {$beside_count ? [ps [expr {([tcl::mathop::+ 0.0 {*}$beside] - [tcl::mathop::+ 0.0 {*}$below]) / $beside_count}]] : "-"}]
  lappend rows [list [display $cell] [dict get $values master] [dict get $values level] [ps [expr {$output - $start}]] [ps $added] \
                  [describe_loads [dict get $values net]] [llength $below] [average $below] $beside_count $beside_mean]

  # Gather the buffers of each delay line under the first
  set top $cell
  set stacked 1
  while {[set above [driver_cell [[[dict get $tree_cells $top input] getNet] getName]]] ne "" && [delay_buffer $above]} {
    set top $above
    incr stacked
  }
  set top_input [dict get $tree_cells $top input]
  set top_start [measured [iterm_pin $top_input] [dict get $nets [[$top_input getNet] getName] edge]]
  dict lappend line_buffers $top $cell
  dict lappend line_stacks $top $stacked
  dict lappend line_added $top [expr {$output + [dict get $nets [dict get $values net] wire_delay] - $top_start}]
}
print_table "Delay buffers at $corner (delaybuf_* and every tree buffer that drives one tree cell only; adds = its cell delay and the mean wire delay to its loads; beside = the other registers under its input net)" \
  {{buffer l} {master l} {level r} {{cell ps} r} {{adds ps} r} {drives l} {{registers below} r} {{their mean ps} r}
   {{registers beside} r} {{their mean ps} r}} $rows
foreach top [dict keys $line_buffers] {
  set values [dict get $tree_cells $top]
  set input_net [[[dict get $values input] getNet] getName]
  set below [times_under [dict get $values net]]
  set beside [times_under $input_net]
  set beside_count [expr {[llength $beside] - [llength $below]}]
  set beside_mean [expr {$beside_count ? [ps [expr {([tcl::mathop::+ 0.0 {*}$beside] - [tcl::mathop::+ 0.0 {*}$below]) / $beside_count}]] : "-"}]
  lappend lines [list [display $top] [dict get $values level] [llength [dict get $line_buffers $top]] \
                   [tcl::mathfunc::max {*}[dict get $line_stacks $top]] [highest [dict get $line_added $top]] \
                   [llength $below] [average $below] $beside_count $beside_mean]
}
print_table "Delay lines at $corner (buffers under the first; most added = from the first buffer's input to the loads of its deepest buffer)" \
  {{{first buffer} l} {level r} {buffers r} {{in a row} r} {{most added ps} r} {{registers below} r} {{their mean ps} r}
   {{registers beside} r} {{their mean ps} r}} $lines

# Print the earliest and latest registers with their tree paths
proc print_path {label flop} {
  lassign $flop name time net
  set path [tree_path $net]
  emit [format "%s %s at %s ps, depth %d" $label $name [ps $time] [llength $path]]
  foreach cell $path {
    set values [dict get $::tree_cells $cell]
    set output_arrival [measured [iterm_pin [dict get $values output]] [dict get $::nets [dict get $values net] edge]]
    emit [format "    %-56s %-24s %7s ps  %s" [display $cell] [dict get $values master] [ps $output_arrival] [display [dict get $values net]]]
  }
}

set count [expr {min($path_count, [llength $flops])}]
emit ""
emit "Earliest $count and latest $count registers at $corner (tree cells, port side first, with the arrival at each output)"
for {set index 0} {$index < $count} {incr index} {
  emit ""
  print_path "early [expr {$index + 1}]:" [lindex $flops $index]
}
for {set index 0} {$index < $count} {incr index} {
  emit ""
  print_path "late [expr {$index + 1}]:" [lindex $flops end-$index]
}

# Compare the root nets' lengths with their half-perimeters
set rows {}
set root_nets [list $port_net]
foreach iterm [dict get $walk [dict get $nets $port_net object]] {
  if {[dict exists $tree_cells [[$iterm getInst] getName]]} {
    lappend root_nets [dict get $tree_cells [[$iterm getInst] getName] net]
  }
}
foreach name $root_nets {
  set object [dict get $nets $name object]
  set driver [expr {$name eq $port_net ? "port clk" : [driver_cell $name]}]
  set half [net_length $object estimate]
  set length [net_length $object routed]
  lappend rows [list [display $name] [display $driver] [expr {[llength [$object getITerms]] + [llength [$object getBTerms]]}] \
                  [expr {$length eq "" ? "not routed" : [format %.1f $length]}] [format %.1f $half] \
                  [expr {$length eq "" || $half == 0 ? "-" : [format %.2f [expr {$length / $half}]]}]]
}
print_table "Root nets at $corner (routed = sum of the net's dbWire segments)" \
  {{net l} {driver l} {pins r} {{routed um} r} {{half-perimeter um} r} {ratio r}} $rows

# Count the tree
set kinds {}
dict for {cell values} $tree_cells {
  set master [dict get $values master]
  set kind [expr {[string match ICG* $master] ? "clock gates" : [regexp {^(INV|CKINV)} $master] ? "inverters" : "buffers"}]
  dict incr kinds $kind
  dict incr masters_of_$kind $master
}
set rows {}
foreach kind {buffers inverters "clock gates"} {
  if {[dict exists $kinds $kind]} {
    lappend rows [list "tree $kind" [dict get $kinds $kind] [by_master [set masters_of_$kind]]]
  }
}
set dummies {}
set macro_pins 0
dict for {name sink} $sinks {
  switch [dict get $sink kind] {
    dummy {dict incr dummies [dict get $sink master]}
    macro {incr macro_pins}
  }
}
if {[dict size $dummies]} {
  lappend rows [list "dummy loads" [tcl::mathop::+ {*}[dict values $dummies]] [by_master $dummies]]
}
lappend rows [list "register clock pins" [llength $flops] ""]
lappend rows [list "register-file clock pins" $macro_pins ""]
lappend rows [list "tree nets" [dict size $nets] ""]
set times [lmap flop $flops {lindex $flop 1}]
lappend rows [list "insertion ps min/mean/max" [spread $times] ""]
lappend rows [list "skew ps (max - min)" [ps [expr {[lindex $times end] - [lindex $times 0]}]] ""]
print_table "Totals at $corner" {{item l} {count r} {{by master} l}} $rows

# Write the tables
set table $::env(CHECK_WORK)/levels_$corner.txt
set handle [open $table w]
puts $handle [join [lrange $report_lines 1 end] \n]
close $handle
say "$corner: wrote $table"
say "done"
