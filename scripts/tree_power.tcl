# Clock tree power

set project [file dirname [file dirname [file normalize [info script]]]]
source $project/flow/clock_walk.tcl

proc say {text} {
  puts "tree_power: [clock format [clock seconds] -format %H:%M:%S] $text"
  flush stdout
}

proc fail {text} {
  puts "FAIL: $text"
  puts "tree_power: FAIL"
  exit 1
}

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

proc write_table {path header rows} {
  set handle [open $path w]
  puts $handle [join $header \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}

proc read_table {path header} {
  if {![file isfile $path]} {
    fail "missing file $path"
  }
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  if {[split [lindex $lines 0] \t] ne $header} {
    fail "$path: header [lindex $lines 0], expected [join $header { }]"
  }
  set rows {}
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} {
      fail "$path line $number: [llength $fields] fields, expected [llength $header]"
    }
    lappend rows $fields
  }
  if {![llength $rows]} {
    fail "$path has no rows"
  }
  return $rows
}

proc mw {watts} {
  format %.3f [expr {$watts * 1e3}]
}

proc print_table {title header rows} {
  set widths [lmap text $header {string length $text}]
  foreach row $rows {
    set widths [lmap width $widths text $row {expr {max($width, [string length $text])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  puts "\n$title\n\n$rule"
  puts [string trimright [join [lmap text $header width $widths {format %-*s $width $text}] "  "]]
  puts $rule
  foreach row $rows {
    puts [string trimright [join [lmap text $row width $widths {format %-*s $width $text}] "  "]]
  }
  puts "$rule\n"
}

# Check the inputs
# CHECK_PARASITICS = placement estimates the wires from placement alone. It
# serves a dry run on a database before global routing, and its figures
# are labelled as such.
set parasitics spef
if {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) ne ""} {
  set parasitics $::env(CHECK_PARASITICS)
}
if {$parasitics ni {spef global_route placement}} {
  fail "CHECK_PARASITICS is $parasitics, not spef, global_route or placement"
}
set dry_run [expr {$parasitics eq "placement"}]
set needed {CHECK_ODB CHECK_ACTIVITY}
if {$parasitics eq "spef"} {
  lappend needed CHECK_SPEF
} else {
  set ::env(CHECK_SPEF) "[string map {_ -} $parasitics] estimate"
}
foreach name $needed {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name is not set or names no file"
  }
}
if {![info exists ::env(CHECK_WORK)]} {
  fail "CHECK_WORK is not set"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set compare ""
if {[info exists ::env(CHECK_COMPARE)] && $::env(CHECK_COMPARE) ne ""} {
  set compare $::env(CHECK_COMPARE)
  if {![file isdirectory $compare]} {
    fail "CHECK_COMPARE $compare is no folder"
  }
}
set work $::env(CHECK_WORK)
file mkdir $work

# Take the port drive and loads and the clock period from the SDC
source $project/scripts/corner_libraries.tcl
source $project/scripts/port_lines.tcl
suppress_message STA 1212
if {[info exists ::env(TREE_POWER_PORTS)]} {
  write_port_lines $project $work
  exit 0
}
if {$dry_run} {
  say "DRY RUN: the wires are estimated from placement, so these figures are not a measurement"
}
say "writing the SDC's port lines"
if {[catch {exec env TREE_POWER_PORTS=1 openroad -no_init -no_splash -exit -threads [sta::thread_count] [info script] 2>@1} output]} {
  puts $output
  fail "the SDC session failed"
}
if {![regexp {period (\S+) ports (\d+)} $output -> period ports] || $ports == 0} {
  puts $output
  fail "the SDC session gave no clock period or no port lines"
}
say "clock clk period $period ns, $ports port lines"

# Load the layout at TT
foreach library [corner_libraries TT] {
  read_liberty $library
}
say "reading $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set ::env(FLOW_DIR) $project/flow
if {$parasitics eq "spef"} {
  say "reading $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
} elseif {$parasitics eq "global_route"} {
  say "estimating the wires from the global-route guides"
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  if {!$guided} {
    fail "$::env(CHECK_ODB) has no global-route guides"
  }
  source $project/flow/parasitics.tcl
  if {[catch {estimate_parasitics -global_routing} message]} {
    fail "global-route estimate: $message"
  }
} else {
  say "estimating the wires from placement (dry run)"
  source $project/flow/parasitics.tcl
  if {[catch {estimate_parasitics -placement} message]} {
    fail "placement estimate: $message"
  }
}
set_cmd_units -time ns -capacitance pF
source $work/ports.sdc

# Read the activity file without applying it
# The file ends with a loop that sets each entry on the pin of the same
# name. It is read in an interpreter of its own, whose get_pins and
# get_ports find nothing, because this netlist's tree pins take their
# activity by the mapping below. A file cut short loses the loop, which is
# checked first.
say "reading $::env(CHECK_ACTIVITY)"
set handle [open $::env(CHECK_ACTIVITY)]
set text [read $handle]
close $handle
set loop [string first "\nforeach \{objects setter\}" $text]
if {$loop < 0 || [string last "\nset " $text] > $loop} {
  fail "activity file $::env(CHECK_ACTIVITY) does not end with sign-off's annotation loop, so it may be cut short"
}
set reader [interp create]
$reader eval {
  namespace eval ::so {}
  proc get_pins {args} {}
  proc get_ports {args} {}
}
if {[catch {$reader eval $text} message]} {
  fail "activity file $::env(CHECK_ACTIVITY) does not read: $message"
}
set activity [dict create {*}[$reader eval {array get ::so::activity}]]
interp delete $reader
unset text
say "activity file: [dict size $activity] entries"
dict for {key value} $activity {
  if {[llength $value] != 2 || ![string is double -strict [lindex $value 0]] || ![string is double -strict [lindex $value 1]]} {
    fail "activity file entry $key is '$value', not a density and a duty"
  }
}
if {![dict exists $activity clk]} {
  fail "activity file gives no rate for the clock port clk"
}
lassign [dict get $activity clk] clock_density clock_duty
set clock_ratio [expr {$clock_density * $period * 1e-9 / 2.0}]
say [format "activity: clk toggles %.5g per second, %.4f of two edges per period, duty %.4f" $clock_density $clock_ratio $clock_duty]
if {abs($clock_ratio - 1.0) > 0.01} {
  fail [format "the activity's clock runs at %.4f of the SDC's rate" $clock_ratio]
}

# Walk the clock tree from the clock port
# The walk passes through the cells that Liberty marks as buffers or
# inverters and through the clock gates' CLK pins, and sorts its loads as
# the power table does.
set buffers [dict create]
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    dict set buffers [get_name $cell] 1
  }
}
set pattern "^([join [dict keys $buffers] |])\$"
say "walking the clock network"
set port_net [[$block findBTerm clk] getNet]
set above [dict create [$port_net getName] {- 0}]
set cells {}
set seen [dict create]
set kinds [dict create tree 0 gate 0 load 0]
foreach {net iterms} [clock_walk::loads $block $pattern] {
  lassign [dict get $above [$net getName]] gate inverted
  foreach iterm $iterms {
    set master [[[$iterm getInst] getMaster] getName]
    set port [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $port eq "CLK"} {
      set kind gate
    } elseif {[dict exists $buffers $master]} {
      set kind tree
    } else {
      dict incr kinds load
      continue
    }
    dict incr kinds $kind
    set pin [sta::find_pin [$iterm getName /]]
    if {$pin eq "" || $pin eq "NULL"} {
      fail "the timer has no pin [$iterm getName /]"
    }
    set inst [$pin instance]
    set name [plain $inst]
    if {[dict exists $seen $name]} {
      fail "clock network reaches $name twice"
    }
    dict set seen $name 1
    set output [clock_walk::next_pin $iterm $pattern]
    set output_net -
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set output_net [[$output getNet] getName]
      if {$kind eq "gate"} {
        dict set above $output_net [list $name 0]
      } else {
        set inverter [get_property [$inst liberty_cell] is_inverter]
        dict set above $output_net [list $gate [expr {$inverted ^ $inverter}]]
      }
    }
    lappend cells [list $kind $inst $name $master $pin [$net getName] $output_net $gate]
  }
}
say "clock network: [dict get $kinds tree] buffers and inverters, [dict get $kinds gate] gates, [dict get $kinds load] other loads"
if {[dict get $kinds tree] == 0 || [dict get $kinds gate] == 0} {
  fail "the clock network has no buffer or no clock gate"
}

# Find each gate's entries in the file
# A clone takes the entries of the gate that it was cloned from.
set originals [dict create]
set missing {}
foreach cell $cells {
  lassign $cell kind inst name
  if {$kind ne "gate"} {
    continue
  }
  set original [regsub {_clone[0-9]+$} $name {}]
  set key [string map {/ .} $original]
  dict set originals $name $key
  set lacking {}
  foreach port {GCLK ENA SE} {
    if {![dict exists $activity $key.$port]} {
      lappend lacking $port
    }
  }
  if {[llength $lacking]} {
    lappend missing [list $name $original [join $lacking ,]]
  }
}
if {[llength $missing]} {
  write_table $work/missing_gates.txt {gate original missing_entries} $missing
  set lacking [lsort -unique [lmap entry $missing {lindex $entry 1}]]
  fail "the activity file lacks a GCLK, ENA or SE entry of these gates ([llength $lacking], with their clones [llength $missing] of the tree's gates): [join [lrange $lacking 0 4] {, }] (see $work/missing_gates.txt)"
}
say "[dict size $originals] gates take the entries of [llength [lsort -unique [dict values $originals]]] gates in the file"

# Give each tree net its activity
# A net takes clk's entry, or that of the GCLK pin of the gate above it.
# Below an inverter the duty is that of the low phase, as sign-off's file
# has it.
set net_activity [dict create]
dict for {net source} $above {
  lassign $source gate inverted
  if {$gate eq "-"} {
    lassign [dict get $activity clk] density duty
    set rule clk
    set group clk
  } else {
    lassign [dict get $activity [dict get $originals $gate].GCLK] density duty
    set rule "[dict get $originals $gate].GCLK"
    set group GCLK
  }
  if {$inverted} {
    set duty [expr {1.0 - $duty}]
    set rule "$rule inverted"
  }
  dict set net_activity $net [list $density $duty $rule $group]
}

# Annotate the tree pins
# Every pin is annotated by the mapping. A pin that has an entry of its own
# in the file is counted as direct, and the entry must agree.
say "annotating the tree pins"
set rows {}
set pins {}
set direct 0
set mapped 0
set by_rule [dict create clk 0 GCLK 0 ENA/SE 0]
set conflicts {}
foreach cell $cells {
  lassign $cell kind inst name master input input_net output_net gate
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    set port [get_property $pin lib_pin_name]
    set direction [get_property $pin direction]
    if {$pin eq $input} {
      set source [dict get $net_activity $input_net]
    } elseif {$direction eq "output" && $output_net ne "-" && ($kind eq "tree" || $port eq "GCLK")} {
      set source [dict get $net_activity $output_net]
    } elseif {$kind eq "gate" && $port in {ENA SE}} {
      set key [dict get $originals $name].$port
      set source [list {*}[dict get $activity $key] $key ENA/SE]
    } else {
      fail "no rule gives the activity of $name/$port ($master, $direction)"
    }
    lassign $source density duty rule group
    dict incr by_rule $group
    set key [string map {\\ {} / .} [get_full_name $pin]]
    set own no
    if {[dict exists $activity $key]} {
      set own yes
      incr direct
      lassign [dict get $activity $key] own_density own_duty
      if {abs($own_density - $density) > 1e-5 * max(abs($density), 1.0) || abs($own_duty - $duty) > 1e-5} {
        lappend conflicts [list [plain $pin] $rule $density $duty $own_density $own_duty]
      }
    } else {
      incr mapped
    }
    sta::set_power_pin_activity $pin $density $duty
    lappend pins $pin
    lappend rows [list [plain $pin] $kind $rule $own $density $duty]
  }
}
write_table $work/pins.tsv {pin kind source own_entry density duty} $rows
if {[llength $conflicts]} {
  write_table $work/conflicts.tsv {pin source density duty own_density own_duty} $conflicts
  fail "[llength $conflicts] tree pins have an entry of their own that differs from their mapped activity, such as [lindex $conflicts 0 0] (see $work/conflicts.tsv)"
}
say "annotated [llength $rows] tree pins: $direct directly from entries of their own, $mapped by mapping"
say "pins by source: [dict get $by_rule clk] from clk, [dict get $by_rule GCLK] from gate GCLK entries, [dict get $by_rule ENA/SE] from gate ENA and SE entries"

# Check every tree pin's annotation
# The timer prints the activity back to a few digits only, hence the
# tolerance on the duty.
set unannotated {}
foreach row $rows pin $pins {
  lassign $row name kind rule own density duty
  lassign [get_property $pin activity] read_density read_duty origin
  if {$origin ne "user" || abs($read_density - $density) > 1e-4 * max($density, 1.0) || abs($read_duty - $duty) > 1e-3} {
    lappend unannotated [list $name $origin $read_density $read_duty]
  }
}
if {[llength $unannotated]} {
  write_table $work/unannotated.tsv {pin origin density duty} $unannotated
  fail "[llength $unannotated] tree pins lack their activity, such as [lindex $unannotated 0 0] (see $work/unannotated.tsv)"
}
say "all [llength $rows] tree pins carry their activity"

# Measure each tree cell
say "measuring [llength $cells] tree cells"
set scene [sta::cmd_scene]
set sums [dict create]
foreach kind {tree gate} {
  dict set sums $kind {0 0.0 0.0 0.0 0.0}
}
set rows {}
foreach cell $cells {
  lassign $cell kind inst name master input input_net output_net gate
  set power [sta::instance_power $inst $scene]
  if {[llength $power] != 4} {
    fail "instance_power of $name gave '$power'"
  }
  foreach value $power {
    if {![string is double -strict $value]} {
      fail "instance_power of $name gave '$power'"
    }
  }
  lassign $power internal switching leakage total
  if {abs($internal + $switching + $leakage - $total) > 1e-6 * max(abs($total), 1e-9)} {
    fail "instance_power of $name does not add up: $power"
  }
  lassign [dict get $sums $kind] count sum_internal sum_switching sum_leakage sum_total
  dict set sums $kind [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
                         [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
  lappend rows [list $name $master $kind $gate {*}$power]
}
write_table $work/instances.tsv {instance cell kind gate internal_w switching_w leakage_w total_w} $rows

# Print the figures
# As in the power table, rows C4 and C5 hold the dynamic power, internal
# and switching, and the leakage is a row of its own there.
set label [expr {$dry_run ? "DRY RUN on a placement estimate" : $parasitics eq "spef" ? [file tail $::env(CHECK_SPEF)] : $::env(CHECK_SPEF)}]
set rows {}
set totals {0 0.0 0.0 0.0 0.0}
foreach kind {tree gate} row {C4 C5} title {{clock-tree buffers and inverters} {clock gates (ICG)}} {
  lassign [dict get $sums $kind] count internal switching leakage total
  lappend rows [list $row $title $count [mw $internal] [mw $switching] [mw $leakage] [mw [expr {$internal + $switching}]] [mw $total]]
  set totals [lmap sum $totals value [dict get $sums $kind] {expr {$sum + $value}}]
}
lassign $totals count internal switching leakage total
lappend rows [list "" total $count [mw $internal] [mw $switching] [mw $leakage] [mw [expr {$internal + $switching}]] [mw $total]]
print_table "Clock-tree power at TT, mW, [file tail $::env(CHECK_ODB)], $label" \
  {Row Class Cells Internal Switching Leakage Dynamic Total} $rows
set summary {}
foreach kind {tree gate} {
  lassign [dict get $sums $kind] count internal switching leakage total
  lappend summary [list $kind $count $internal $switching $leakage $total]
}
write_table $work/summary.tsv {kind cells internal_w switching_w leakage_w total_w} $summary
write_table $work/run.tsv {key value} [list \
  [list odb $::env(CHECK_ODB)] [list spef $::env(CHECK_SPEF)] [list parasitics $parasitics] [list dry_run $dry_run] \
  [list activity $::env(CHECK_ACTIVITY)] [list period_ns $period] [list clock_density $clock_density] \
  [list direct $direct] [list mapped $mapped]]

# Compare with a power table of the same inputs
# The table's C4 and C5 are the dynamic power of the instances that its
# clock walk sorts as tree and gate.
if {$compare ne ""} {
  say "comparing with the power table in $compare"
  set table_run [dict create {*}[concat {*}[read_table $compare/run.tsv {key value}]]]
  foreach {key mine} [list odb $::env(CHECK_ODB) spef $::env(CHECK_SPEF) activity $::env(CHECK_ACTIVITY)] {
    if {![dict exists $table_run $key]} {
      fail "$compare/run.tsv has no $key"
    }
    set theirs [dict get $table_run $key]
    if {[file exists $theirs] && [file exists $mine]} {
      set same [expr {[file normalize $theirs] eq [file normalize $mine]}]
    } else {
      set same [expr {$theirs eq $mine}]
    }
    if {!$same} {
      fail "the power table read $key $theirs, this run $mine"
    }
  }
  set table_kind [dict create]
  foreach row [read_table $compare/clock_network.tsv {kind instance cell pin gate depth}] {
    lassign $row kind name
    if {$kind in {tree gate}} {
      dict set table_kind $name $kind
    }
  }
  set table_power [dict create]
  foreach row [read_table $compare/instances.tsv {instance cell internal_w switching_w leakage_w total_w}] {
    lassign $row name cell internal switching leakage total
    if {[dict exists $table_kind $name]} {
      dict set table_power $name [list $internal $switching $leakage $total]
    }
  }
  set mine [dict create]
  foreach row [read_table $work/instances.tsv {instance cell kind gate internal_w switching_w leakage_w total_w}] {
    dict set mine [lindex $row 0] [lrange $row 2 end]
  }
  set only_mine {}
  foreach name [dict keys $mine] {
    if {![dict exists $table_kind $name]} {
      lappend only_mine $name
    }
  }
  set only_theirs {}
  foreach name [dict keys $table_kind] {
    if {![dict exists $mine $name]} {
      lappend only_theirs $name
    }
  }
  if {[llength $only_mine] || [llength $only_theirs]} {
    fail "the tree differs from the power table's: [llength $only_mine] cells only here, such as [lindex $only_mine 0], [llength $only_theirs] only there, such as [lindex $only_theirs 0]"
  }
  set compare_rows {}
  set worst_gap 0.0
  set worst_name -
  set compare_totals {0.0 0.0}
  set gaps {}
  foreach kind {tree gate} row {C4 C5} title {{clock-tree buffers and inverters} {clock gates (ICG)}} {
    set here 0.0
    set there 0.0
    set count 0
    dict for {name values} $mine {
      lassign $values cell_kind gate internal switching
      if {$cell_kind ne $kind} {
        continue
      }
      if {[dict get $table_kind $name] ne $kind} {
        fail "$name is a $kind here and a [dict get $table_kind $name] in the power table"
      }
      incr count
      lassign [dict get $table_power $name] table_internal table_switching
      set dynamic [expr {$internal + $switching}]
      set table_dynamic [expr {$table_internal + $table_switching}]
      set here [expr {$here + $dynamic}]
      set there [expr {$there + $table_dynamic}]
      set gap [expr {abs($dynamic - $table_dynamic) / max(abs($table_dynamic), 1e-12)}]
      if {$gap > $worst_gap} {
        set worst_gap $gap
        set worst_name $name
      }
    }
    set gap [expr {abs($here - $there) / max(abs($there), 1e-12)}]
    lappend gaps $gap
    lappend compare_rows [list $row $title $count [mw $here] [mw $there] [format %.4f [expr {$gap * 100}]]]
    set compare_totals [list [expr {[lindex $compare_totals 0] + $here}] [expr {[lindex $compare_totals 1] + $there}]]
  }
  lassign $compare_totals here there
  lappend compare_rows [list "" total [llength [dict keys $mine]] [mw $here] [mw $there] \
                          [format %.4f [expr {abs($here - $there) / max(abs($there), 1e-12) * 100}]]]
  print_table "Against the power table's rows C4 and C5, dynamic mW" \
    {Row Class Cells "This script" "Power table" "Gap %"} $compare_rows
  if {$worst_name eq "-"} {
    say "every cell's dynamic power equals the table's"
  } else {
    say [format "largest gap of one cell: %.4f%% (%s)" [expr {$worst_gap * 100}] $worst_name]
  }
  foreach gap $gaps row {C4 C5} {
    if {$gap > 0.001} {
      fail [format "%s differs from the power table's by %.4f%% (tolerance 0.1%%)" $row [expr {$gap * 100}]]
    }
  }
}
say "measurement done"
if {$dry_run} {
  puts "tree_power: PASS (DRY RUN on a placement estimate, not a measurement)"
} else {
  puts "tree_power: PASS"
}
