# Clock tree insertion delay, skew and port registers by corner

# Each corner is measured in an openroad session of its own, as sign-off
# times it. Every arrival is taken midway between early and late, as the
# SDC's at_mean_arrival and sign-off's port skew take it.

set project [file dirname [file dirname [file normalize [info script]]]]

proc say {text} {
  puts "clock_tree: $text"
  flush stdout
}

proc fail {text} {
  puts "FAIL: $text"
  puts "clock_tree: FAIL"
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
set corners [setting CHECK_CORNERS "SS FF TT"]
set latest_count [setting CHECK_LATEST 5]
set threads [setting CHECK_THREADS 4]

# Read the specification's limits
# They hold at one corner, SS, on the final layout's extraction; the other
# corners are reported only.
set skew_limit [setting CHECK_SKEW_LIMIT 50]
set insertion_limit [setting CHECK_INSERTION_LIMIT 340]
set limit_corner [setting CHECK_LIMIT_CORNER SS]
foreach {name value} [list CHECK_SKEW_LIMIT $skew_limit CHECK_INSERTION_LIMIT $insertion_limit] {
  if {![string is double -strict $value] || $value <= 0} {
    fail "$name is $value, not a time in ps"
  }
}
if {$limit_corner ni $corners} {
  fail "the limit corner $limit_corner is not among the corners measured ($corners)"
}

# Run each corner in a session of its own
if {![info exists ::env(CHECK_CORNER)]} {
  set work [file normalize [setting CHECK_WORK clock_tree]]
  file mkdir $work
  say "database $database, parasitics $parasitics[expr {$parasitics eq "spef" ? " ($spef)" : ""}]"
  set failures 0
  foreach corner $corners {
    set log $work/clock_tree_$corner.log
    say "measuring $corner (log $log)"
    set status [catch {exec env CHECK_CORNER=$corner CHECK_PARASITICS=$parasitics CHECK_WORK=$work \
                          openroad -no_init -no_splash -exit -threads $threads [info script] > $log 2>@1} message]
    set handle [open $log]
    set failed 0
    set verdicts 0
    foreach line [split [read $handle] \n] {
      if {[regexp {^(clock_tree:|FAIL:|\[ERROR)} $line] && ![regexp {^clock_tree: (FAIL|done)$} $line]} {
        puts $line
      }
      if {[string match "FAIL: *" $line]} {
        set failed 1
      }
      if {[regexp "^clock_tree: $corner: (skew|insertion delay) \\S+ ps against \\S+ ps: (PASS|FAIL)\$" $line]} {
        incr verdicts
      }
    }
    close $handle
    if {$status && !$failed} {
      puts "FAIL: $corner did not finish (see $log)"
    }
    if {$corner eq $limit_corner && $verdicts != 2} {
      puts "FAIL: $corner gave $verdicts of 2 verdicts on the limits (see $log)"
      set status 1
    }
    if {$status} {
      incr failures
    }
  }
  if {$failures} {
    puts "clock_tree: FAIL"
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
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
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
set mean [lindex [dict values $mean_arrival] 0]
set arrivals {}
dict for {pin corner_times} $register_pins {
  lappend arrivals [list [sta::get_full_name $pin] [lindex [dict values $corner_times] 0] $pin]
}
set arrivals [lsort -real -index 1 $arrivals]
set earliest [lindex $arrivals 0 1]
set latest [lindex $arrivals end 1]
set squares 0.0
foreach entry $arrivals {
  set squares [expr {$squares + ([lindex $entry 1] - $mean) ** 2}]
}
set deviation [expr {sqrt($squares / [llength $arrivals])}]
set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
set bar [expr {max(0.05 * $period, 30e-12)}]
say "$corner: $parasitics parasitics, [llength $arrivals] register clock pins"
say "$corner: insertion delay min [ps $earliest] mean [ps $mean] max [ps $latest] ps"
say "$corner: skew [ps [expr {$latest - $earliest}]] ps (max - min); mean - min [ps [expr {$mean - $earliest}]],\
  max - mean [ps [expr {$latest - $mean}]], standard deviation [ps $deviation] ps"

# Judge the limits
set over_limits 0
if {$corner eq $limit_corner} {
  foreach {label measured limit} [list skew [expr {$latest - $earliest}] $skew_limit "insertion delay" $latest $insertion_limit] {
    set verdict [expr {[ps $measured] <= $limit ? "PASS" : "FAIL"}]
    say [format "%s: %s %s ps against %.1f ps: %s" $corner $label [ps $measured] $limit $verdict]
    if {$verdict eq "FAIL"} {
      puts [format "FAIL: %s: %s %s ps exceeds the %s limit of %.1f ps (%s parasitics)" $corner $label [ps $measured] $label $limit $parasitics]
      incr over_limits
    }
  }
}

# Walk a clock pin's tree path up to the clock port
# Each step is {instance master net}, port side first.
proc tree_path {iterm} {
  set steps {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set steps [linsert $steps 0 [list $inst $master $net]]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $steps
}

proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    return ""
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk]} {
    return ""
  }
  return [lindex [dict values [dict get $found clk]] 0]
}

proc print_path {label iterm} {
  say "$label"
  foreach step [tree_path $iterm] {
    lassign $step inst master net
    set arrival [pin_arrival "[$inst getName]/[expr {[string match ICG* $master] ? "GCLK" : "Y"}]"]
    set wire [sta::Net_wire_capacitance [sta::find_net [$net getName]] [sta::cmd_scene] max]
    say [format "    %-44s %-22s %7s ps  %-34s %6.2f fF wire" [$inst getName] $master \
           [expr {$arrival eq "" ? "-" : [ps $arrival]}] [$net getName] [expr {$wire * 1e15}]]
  }
}

# Split the registers by gated and ungated trees, and by unit
set groups {}
set units {}
set ungated_paths {}
foreach entry $arrivals {
  lassign $entry name arrival pin
  set iterm [sta::sta_to_db_pin $pin]
  set path [tree_path $iterm]
  set gated 0
  foreach step $path {
    if {[string match ICG* [lindex $step 1]]} {
      set gated 1
    }
  }
  set offset [expr {$arrival - $mean}]
  dict lappend groups [expr {$gated ? "gated" : "ungated"}] $offset
  dict lappend units [lindex [split $name /] 0] $offset
  if {!$gated} {
    lappend ungated_paths [lmap step $path {lindex $step 0}]
  }
}

proc summary {offsets} {
  set sum [tcl::mathop::+ 0.0 {*}$offsets]
  return [format "%5d registers, offset from the mean min %6s mean %6s max %6s ps" [llength $offsets] \
            [ps [tcl::mathfunc::min {*}$offsets]] [ps [expr {$sum / [llength $offsets]}]] [ps [tcl::mathfunc::max {*}$offsets]]]
}

foreach group {ungated gated} {
  if {[dict exists $groups $group]} {
    say "$corner: $group trees: [summary [dict get $groups $group]]"
  }
}
foreach unit [lsort [dict keys $units]] {
  if {[llength [dict get $units $unit]] >= 20} {
    say [format "%s: unit %-22s %s" $corner $unit [summary [dict get $units $unit]]]
  }
}

# Find the ungated register tree's entry
# The entry is the deepest cell that every ungated register's path passes.
if {[llength $ungated_paths]} {
  set common [lindex $ungated_paths 0]
  foreach path [lrange $ungated_paths 1 end] {
    set length 0
    while {$length < [llength $common] && $length < [llength $path] && [lindex $common $length] eq [lindex $path $length]} {
      incr length
    }
    set common [lrange $common 0 [expr {$length - 1}]]
  }
  if {[llength $common]} {
    set entry [lindex $common end]
    set output [$entry findITerm Y]
    set entry_net [$output getNet]
    set wire [sta::Net_wire_capacitance [sta::find_net [$entry_net getName]] [sta::cmd_scene] max]
    say [format "%s: ungated register tree entry %s at %s ps, fed from %s, root net %s with %.2f fF of wire" \
           $corner [$entry getName] [ps [pin_arrival [$entry getName]/Y]] \
           [[[$entry findITerm A] getNet] getName] [$entry_net getName] [expr {$wire * 1e15}]]
  }
}

# Print the latest registers, and the tree path of the latest
for {set index 0} {$index < min($latest_count, [llength $arrivals])} {incr index} {
  lassign [lindex $arrivals end-$index] name arrival pin
  say [format "%s: late register %d: %s at %s ps, %s ps after the mean, leaf %s" $corner [expr {$index + 1}] $name \
         [ps $arrival] [ps [expr {$arrival - $mean}]] [[[sta::sta_to_db_pin $pin] getNet] getName]]
}
lassign [lindex $arrivals end] name arrival pin
print_path "$corner: tree path of the latest register $name" [sta::sta_to_db_pin $pin]

# Collect the registers on port paths as sign-off does
# Inputs give the clock pins of the registers that they reach, outputs the
# register clock pins that start their paths. The clock port starts none.
set register_names {}
foreach entry $arrivals {
  dict set register_names [lindex $entry 0] [lindex $entry 1]
}
set port_pins {}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs $port
  }
}
if {[llength $inputs]} {
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {$inst eq ""} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock"] {
      if {[dict exists $register_names [get_full_name $pin]]} {
        dict set port_pins [get_full_name $pin] input
      }
    }
  }
}
set outputs [get_ports -filter "direction == output"]
if {[llength $outputs]} {
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    if {[dict exists $register_names [get_full_name $pin]]} {
      dict set port_pins [get_full_name $pin] [expr {[dict exists $port_pins [get_full_name $pin]] ? "both" : "output"}]
    }
  }
}
if {![dict size $port_pins]} {
  fail "$corner: no register on a port path"
}

# Report the port registers' offsets from the mean
set port_offsets {}
dict for {name side} $port_pins {
  lappend port_offsets [list $name [expr {[dict get $register_names $name] - $mean}] $side]
}
set port_offsets [lsort -real -index 1 $port_offsets]
set table $::env(CHECK_WORK)/port_registers_$corner.tsv
set handle [open $table w]
puts $handle "register\tside\toffset_ps"
foreach entry $port_offsets {
  puts $handle "[lindex $entry 0]\t[lindex $entry 2]\t[ps [lindex $entry 1]]"
}
close $handle
say "$corner: wrote the port registers' offsets to $table"
set early [lindex $port_offsets 0]
set late [lindex $port_offsets end]
set worst [expr {max(abs([lindex $early 1]), abs([lindex $late 1]))}]
set over 0
foreach entry $port_offsets {
  if {abs([lindex $entry 1]) > $bar} {
    incr over
  }
}
say [format "%s: port registers: %d, worst early %s ps (%s), worst late %s ps (%s)" $corner [llength $port_offsets] \
       [ps [lindex $early 1]] [lindex $early 0] [ps [lindex $late 1]] [lindex $late 0]]
say [format "%s: port skew %s ps against %s ps; %d over" $corner [ps $worst] [ps $bar] $over]
foreach index {0 1 2} {
  set entry [lindex $port_offsets $index]
  say [format "%s:   early %s ps %s (%s, leaf %s)" $corner [ps [lindex $entry 1]] [lindex $entry 0] [lindex $entry 2] \
         [[[sta::sta_to_db_pin [sta::find_pin [lindex $entry 0]]] getNet] getName]]
}
foreach index {0 1 2} {
  set entry [lindex $port_offsets end-$index]
  say [format "%s:   late %s ps %s (%s, leaf %s)" $corner [ps [lindex $entry 1]] [lindex $entry 0] [lindex $entry 2] \
         [[[sta::sta_to_db_pin [sta::find_pin [lindex $entry 0]]] getNet] getName]]
}
set late_pin [sta::sta_to_db_pin [sta::find_pin [lindex $late 0]]]
print_path "$corner: tree path of the latest port register [lindex $late 0]" $late_pin

# Report the register-file clock pins
set macro_leads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term {rclk wclk} {
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL"} {
      continue
    }
    set arrival [pin_arrival [$iterm getName /]]
    if {$arrival eq ""} {
      say "$corner: macro [$iterm getName /] has no clock arrival"
      continue
    }
    set steps [tree_path $iterm]
    set source [expr {[llength $steps] >= 3 ? [[lindex $steps end-2 2] getName] : "-"}]
    lappend macro_leads [list [$iterm getName /] $arrival [expr {$mean - $arrival}] $source]
  }
}
if {[llength $macro_leads]} {
  set macro_arrivals [lmap entry $macro_leads {lindex $entry 1}]
  say [format "%s: macro pins: %d, arrival min %s mean %s max %s ps" $corner [llength $macro_leads] \
         [ps [tcl::mathfunc::min {*}$macro_arrivals]] \
         [ps [expr {[tcl::mathop::+ {*}$macro_arrivals] / [llength $macro_arrivals]}]] \
         [ps [tcl::mathfunc::max {*}$macro_arrivals]]]
  foreach entry [lsort -real -index 2 $macro_leads] {
    lassign $entry name arrival lead source
    say [format "%s:   %-34s %6s ps, lead %6s ps, buffer on %s" $corner $name [ps $arrival] [ps $lead] $source]
  }
  set least [lindex [lsort -real -index 2 $macro_leads] 0]
  say [format "%s: least register-file lead %s ps at %s (limit 30.0 ps)" $corner [ps [lindex $least 2]] [lindex $least 0]]
}

# Count the tree's cells and their power
# The walk from the clock port takes buffers, inverters, hold buffers and
# clock gates.
source $project/flow/clock_walk.tcl
set tree_buffers {^(BUF|INV|HB)}
set tree_cells {}
dict for {net loads} [clock_walk::loads $block $tree_buffers] {
  foreach iterm $loads {
    if {[clock_walk::next_pin $iterm $tree_buffers] ne "NULL"} {
      set inst [$iterm getInst]
      dict set tree_cells [$inst getName] [[$inst getMaster] getName]
    }
  }
}
set scene [sta::cmd_scene]
set totals {buffers {0 0 0.0} gates {0 0 0.0}}
set masters {}
dict for {name master} $tree_cells {
  dict incr masters $master
  set kind [expr {[string match ICG* $master] ? "gates" : "buffers"}]
  lassign [dict get $totals $kind] count area power
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set power [expr {$power + [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]}]
  dict set totals $kind [list [incr count] [expr {$area + [$box getDX] * [$box getDY]}] $power]
}
set dbu [$block getDbUnitsPerMicron]
dict for {kind values} $totals {
  lassign $values count area power
  say [format "%s: tree %s: %d cells, %.1f um^2, %.3f mW" $corner $kind $count [expr {double($area) / $dbu / $dbu}] [expr {$power * 1e3}]]
}
set counts [lsort -integer -decreasing -stride 2 -index 1 $masters]
say "$corner: tree cells by master: [join [lmap {master count} $counts {list $count $master}] {, }]"
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
foreach line [split $report \n] {
  if {[regexp {^(Clock|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    say [format "%s: report_power %s group %.3f mW (internal %.3f, switching %.3f, leakage %.4f), default activity" \
           $corner $group [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
  }
}
if {$over_limits} {
  puts "clock_tree: FAIL"
  exit 1
}
say "done"
