# Hold buffer breakdown

set project [file dirname [file dirname [file normalize [info script]]]]

# Read the run's settings
# HOLD_STEP is as_run, final or repair. HOLD_SCENARIO joins baseline,
# register_tree and restitch with +. HOLD_THROUGH=0 skips the path search
# for buffers that feed logic, which takes most of the run, and leaves them
# unattributed.
set run_dir [expr {[info exists ::env(HOLD_RUN)] ? $::env(HOLD_RUN) : "/var/cache/pasilla-chz/grid-220"}]
set results $run_dir/results
set step [expr {[info exists ::env(HOLD_STEP)] ? $::env(HOLD_STEP) : "as_run"}]
set scenario [expr {[info exists ::env(HOLD_SCENARIO)] ? $::env(HOLD_SCENARIO) : "baseline"}]
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 15}]
set through [expr {[info exists ::env(HOLD_THROUGH)] ? $::env(HOLD_THROUGH) : 1}]
set out_dir $project/build/hold-breakdown
if {$step eq "repair"} {
  set tag ${step}_${scenario}_$margin
} else {
  set tag $step
}
file mkdir $out_dir
set changes [split $scenario +]
set known [expr {$step in {as_run final repair}}]
foreach change $changes {
  set known [expr {$known && $change in {baseline register_tree restitch}}]
}
if {!$known} {
  puts "hold_breakdown: FAIL: unknown step $step or scenario $scenario"
  exit 1
}

proc say {text} {
  puts "hold_breakdown: [clock format [clock seconds] -format %H:%M:%S] $text"
  flush stdout
}

proc fail {text} {
  puts "hold_breakdown: FAIL: $text"
  exit 1
}

proc write_table {path header rows} {
  set handle [open $path w]
  puts $handle [join $header \t]
  foreach row $rows {
    puts $handle [join $row \t]
  }
  close $handle
}

# Read both corners as the clock tree step did
source $project/scripts/corner_libraries.tcl
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach library [corner_libraries $name] {
    read_liberty -corner $corner $library
  }
}
set database [expr {$step eq "final" ? "$results/6_final.odb" : "$results/4_cts.odb"}]
say "reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply the constraints in the flow's mode
# The flow leaves SIGNOFF_MODE unset, which times SI and D with scan_en free,
# so the hold repair saw both the shift hops and the functional paths.
set ::clock_tree_built 1
read_sdc $project/constraints/pasilla_chz.sdc
if {$step eq "final"} {
  say "reading $results/6_final.spef"
  read_spef $results/6_final.spef
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Walk a register's clock pin up to the root
# Returns the leaf net and the clock gates above it, innermost first.
proc clock_branch {inst} {
  foreach pin {CLK rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      break
    }
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return [list - {}]
  }
  set net [$iterm getNet]
  set leaf [$net getName]
  set gates {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set up [$driver getInst]
    set master [[$up getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$up getName]
      set net [[$up findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$up findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  return [list $leaf $gates]
}

proc unit_of {name} {
  if {[regexp {^(stage\[[0-9]+\]\.u_stage|tap_ram\[[0-9]+\]\.u_ram|u_[a-z0-9_]+)/} $name -> unit]} {
    return $unit
  }
  if {![string match */* $name]} {
    return ports
  }
  return top
}

proc pin_name {object} {
  return [get_full_name $object]
}

proc is_port {object} {
  return [expr {![string match */* [get_full_name $object]]}]
}

proc db_inst_of {object} {
  return [sta::sta_to_db_inst [get_cells -of_objects $object]]
}

# Collect the hold buffers
# They are the resizer's holdN cells that 3_place.odb does not have.
proc hold_buffers {block results} {
  set placed [odb::dbDatabase_create]
  odb::read_db $placed $results/3_place.odb
  set before {}
  foreach inst [[[$placed getChip] getBlock] getInsts] {
    dict set before [$inst getName] 1
  }
  odb::dbDatabase_destroy $placed
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {(^|/)hold[0-9]+$} $name] && ![dict exists $before $name]} {
      lappend found $inst
    }
  }
  return $found
}

proc area_of {inst dbu} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Follow each hold buffer forward to the pins it delays
# A buffer that feeds logic serves the endpoints of the worst hold paths
# through that logic.
proc ends_through {pin} {
  set ends {}
  if {!$::through} {
    return $ends
  }
  set worst ""
  foreach path_end [find_timing_paths -path_delay min -corner fast -through $pin -group_path_count 20 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq ""} {
      set worst $slack
    }
    if {$slack < $worst + 5} {
      lappend ends [get_full_name [get_property $path_end endpoint]]
    }
  }
  return $ends
}

proc buffer_endpoints {buffers} {
  set is_hold {}
  foreach buffer $buffers {
    dict set is_hold [$buffer getName] 1
  }
  set served {}
  foreach buffer $buffers {
    set ends {}
    set queue [list [[$buffer findITerm Y] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin [sta::find_pin [$iterm getName /]]
        if {[dict exists $is_hold [$load getName]]} {
          lappend queue [[$load findITerm Y] getNet]
        } elseif {[[$load getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$load getMaster] getName]]} {
          lappend ends [get_full_name $pin]
        } else {
          lappend ends {*}[ends_through $pin]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend ends [$bterm getName]
      }
    }
    dict set served [$buffer getName] [lsort -unique $ends]
  }
  return $served
}

# Take the hold buffers out
# Each buffer's loads move to its input net. A buffer that drives a port
# gets its input net's driver moved to the output net instead.
proc strip_buffers {buffers} {
  set stripped 0
  foreach buffer $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getBTerms]] && ![llength [$input getBTerms]]} {
      set keep $output
      set drop $input
    } else {
      set keep $input
      set drop $output
    }
    odb::dbInst_destroy $buffer
    foreach iterm [$drop getITerms] {
      $iterm disconnect
      $iterm connect $keep
    }
    if {[llength [$drop getBTerms]]} {
      fail "hold buffer between two ports"
    }
    odb::dbNet_destroy $drop
    incr stripped
  }
  return $stripped
}

# Return the early clock arrival at a register's clock pin at FF in ps
proc launch_latency {inst fallback} {
  foreach pin {CLK rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      break
    }
  }
  if {$iterm eq "NULL"} {
    return $fallback
  }
  set vertex [lindex [[sta::find_pin [$iterm getName /]] vertices] 0]
  set times [::clock_arrival::edges $vertex rise min]
  if {![dict exists $times {clk fast rise}]} {
    return $fallback
  }
  return [expr {[dict get $times {clk fast rise}] * 1e12}]
}

# Time every hold check below a limit at FF
# Returns {endpoint {slack startpoint launch capture hold data}} in ps.
proc hold_ends {limit} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $limit -group_path_count 1000000 -endpoint_path_count 1] {
    set endpoint [get_property $path_end endpoint]
    set startpoint [get_property $path_end startpoint]
    set points [get_property $path_end points]
    set launch [get_property [lindex $points 0] arrival]
    if {![is_port $startpoint]} {
      set launch [launch_latency [db_inst_of $startpoint] $launch]
    }
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    set capture [expr {[$path_end target_clk_delay] * 1e12}]
    set hold [expr {[$path_end margin] * 1e12}]
    dict set ends [pin_name $endpoint] [list [get_property $path_end slack] [pin_name $startpoint] \
      $launch $capture $hold [expr {$arrival - $launch}] [is_port $startpoint] $startpoint]
  }
  return $ends
}

# Sort the endpoints into classes
# A scan hop is an SI pin fed by another flop. A macro path starts or ends at
# a register file. A port path starts at an input port or ends at an output.
# Across gates, launch and capture sit behind different innermost clock gates.
proc classify {ends block} {
  set classes {}
  set branches {}
  dict for {endpoint entry} $ends {
    lassign $entry slack startpoint launch capture hold data start_port start_object
    set end_port [expr {![string match */* $endpoint]}]
    set end_inst [expr {$end_port ? "NULL" : [db_inst_of [get_pins $endpoint]]}]
    set start_inst [expr {$start_port ? "NULL" : [db_inst_of $start_object]}]
    set branch_end [expr {$end_inst eq "NULL" ? {- {}} : [clock_branch $end_inst]}]
    set branch_start [expr {$start_inst eq "NULL" ? {- {}} : [clock_branch $start_inst]}]
    set macro [expr {($end_inst ne "NULL" && [[$end_inst getMaster] isBlock]) || ($start_inst ne "NULL" && [[$start_inst getMaster] isBlock])}]
    if {$start_port || $end_port} {
      set class port
    } elseif {$macro} {
      set class macro
    } elseif {[string match */SI $endpoint]} {
      set class scan
    } elseif {[lindex $branch_end 1 0] ne [lindex $branch_start 1 0]} {
      set class gates
    } else {
      set class other
    }
    set gate_start [expr {[llength [lindex $branch_start 1]] ? [lindex $branch_start 1 0] : "ungated"}]
    set gate_end [expr {[llength [lindex $branch_end 1]] ? [lindex $branch_end 1 0] : "ungated"}]
    dict set classes $endpoint [list $class [unit_of $endpoint] [lindex $branch_start 0] [lindex $branch_end 0] $gate_start $gate_end]
  }
  return $classes
}

# Attribute each buffer to one class
# A buffer that serves endpoints of several classes goes to the first of
# them in this order.
set class_order {port macro scan gates other unlisted}
proc buffer_class {endpoints classes order} {
  set found {}
  foreach endpoint $endpoints {
    lappend found [expr {[dict exists $classes $endpoint] ? [lindex [dict get $classes $endpoint] 0] : "unlisted"}]
  }
  foreach class $order {
    if {$class in $found} {
      return [list $class [llength [lsort -unique $found]]]
    }
  }
  return [list unlisted 1]
}

proc class_key {class unit} {
  return [expr {$class eq "other" ? "other $unit" : $class}]
}

# Write the class table
proc add_to {name key field value} {
  upvar $name counts
  set old [expr {[dict exists $counts $key $field] ? [dict get $counts $key $field] : 0}]
  dict set counts $key $field [expr {$old + $value}]
}

proc summarize {path served buffer_area ends classes order} {
  set counts {}
  dict for {endpoint entry} $ends {
    if {[lindex $entry 0] < $::margin} {
      lassign [dict get $classes $endpoint] class unit
      add_to counts [class_key $class $unit] endpoints 1
    }
  }
  set mixed 0
  dict for {buffer endpoints} $served {
    lassign [buffer_class $endpoints $classes $order] class kinds
    if {$kinds > 1} {
      incr mixed
    }
    set key [class_key $class [unit_of [lindex $endpoints 0]]]
    add_to counts $key buffers 1
    add_to counts $key area [dict get $buffer_area $buffer]
  }
  set rows {}
  foreach key [lsort [dict keys $counts]] {
    set row [list $key]
    foreach field {endpoints buffers area} {
      lappend row [expr {[dict exists $counts $key $field] ? [dict get $counts $key $field] : 0}]
    }
    lset row 3 [format %.2f [lindex $row 3]]
    lappend rows $row
  }
  write_table $path {class endpoints buffers area_um2} $rows
  return $mixed
}

# Restitch each chain by clock leaf
# Flops on one leaf net are visited together, in their old order, and the
# leaves in the order the old chain first reaches them.
proc restitch {block results} {
  set handle [open $results/scan_chains.txt]
  set chains {}
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line " "] chain position name
    dict lappend chains $chain [$block findInst $name]
  }
  close $handle
  set hops 0
  set lengths {0 0}
  dict for {chain order} $chains {
    set first_si [[lindex $order 0] findITerm SI]
    set input [$first_si getNet]
    set output_buffer [[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput]
    set output_pin [[$output_buffer getInst] findITerm A]
    set groups {}
    foreach inst $order {
      dict lappend groups [lindex [clock_branch $inst] 0] $inst
    }
    set new_order [concat {*}[dict values $groups]]
    lset lengths 0 [expr {[lindex $lengths 0] + [chain_length $order]}]
    lset lengths 1 [expr {[lindex $lengths 1] + [chain_length $new_order]}]
    set net $input
    foreach inst $new_order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$inst findITerm QN] getNet]
      incr hops
    }
    $output_pin disconnect
    $output_pin connect $net
  }
  set dbu [$block getDbUnitsPerMicron]
  say [format "scan hop length from flop to flop: %.0f um before, %.0f um after" \
    [expr {[lindex $lengths 0] / double($dbu)}] [expr {[lindex $lengths 1] / double($dbu)}]]
  return $hops
}

proc chain_length {order} {
  set length 0
  set previous ""
  foreach inst $order {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      lassign $previous px py
      incr length [expr {abs($x - $px) + abs($y - $py)}]
    }
    set previous [list $x $y]
  }
  return $length
}

# Load the hold buffers
say "finding hold buffers"
set buffers [expr {$step eq "final" ? {} : [hold_buffers $block $results]}]
set buffer_area {}
set total_area 0.0
foreach buffer $buffers {
  dict set buffer_area [$buffer getName] [area_of $buffer $dbu]
  set total_area [expr {$total_area + [area_of $buffer $dbu]}]
}
say [format "%d hold buffers, %.2f um2" [llength $buffers] $total_area]

# Time the same endpoints on the final layout
if {$step eq "final"} {
  set ends [hold_ends 200]
  set rows {}
  dict for {endpoint entry} $ends {
    lappend rows [list $endpoint {*}[lrange $entry 0 5]]
  }
  write_table $out_dir/final_ends.tsv {endpoint slack startpoint launch capture hold data} $rows
  say [format "final: %d hold checks below 200 ps at FF, worst %.2f ps" [llength $rows] [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]]
  exit 0
}

# Time the repaired endpoints as the clock tree step estimated them
if {$step eq "as_run"} {
  set repaired [hold_ends 200]
  set served [buffer_endpoints $buffers]
  set chained [concat {*}[dict values $served]]
  say "hold buffers serve [llength [lsort -unique $chained]] endpoint pins"
}

# Take the buffers out and apply the scenario
say "stripped [strip_buffers $buffers] hold buffers"
if {$step eq "repair" && "restitch" in $changes} {
  say "restitched [restitch $block $results] scan hops by clock leaf"
}
estimate_parasitics -placement
if {$step eq "repair" && "register_tree" in $changes} {
  source /opt/signoff/sdc.tcl
  lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
  source $project/flow/register_tree.tcl
}

# Time the hold checks before repair
set ends [hold_ends 200]
set short [llength [lmap {endpoint entry} $ends {expr {[lindex $entry 0] < $margin ? 1 : [continue]}}]]
say "before repair: $short endpoints below the $margin ps margin at FF"
set classes [classify $ends $block]

set rows {}
dict for {endpoint entry} $ends {
  lassign $entry slack startpoint launch capture hold data
  set after [expr {$step eq "as_run" && [dict exists $repaired $endpoint] ? [lindex [dict get $repaired $endpoint] 0] : ""}]
  lappend rows [list $endpoint {*}[dict get $classes $endpoint] $startpoint \
    [format %.2f $slack] $after [format %.2f $launch] [format %.2f $capture] [format %.2f $hold] [format %.2f $data]]
}
write_table $out_dir/${tag}_ends.tsv {endpoint class unit leaf_start leaf_end gate_start gate_end startpoint slack slack_repaired launch capture hold data} $rows

# Repair hold as the flow does
if {$step eq "repair"} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold -setup_margin 10 -hold_margin $margin -repair_tns 100 -verbose
  set buffers {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend buffers $inst
      dict set buffer_area [$inst getName] [area_of $inst $dbu]
    }
  }
  set total_area [tcl::mathop::+ 0.0 {*}[lmap buffer $buffers {area_of $buffer $dbu}]]
  say [format "repair inserted %d cells, %.2f um2" [llength $buffers] $total_area]
  set served [buffer_endpoints $buffers]
  report_worst_slack -min
}

# Attribute the buffers
set rows {}
dict for {buffer endpoints} $served {
  lappend rows [list $buffer [format %.4f [dict get $buffer_area $buffer]] {*}[buffer_class $endpoints $classes $class_order] [join $endpoints ,]]
}
write_table $out_dir/${tag}_buffers.tsv {buffer area_um2 class classes endpoints} $rows
set mixed [summarize $out_dir/${tag}_classes.tsv $served $buffer_area $ends $classes $class_order]
say "$mixed buffers serve endpoints of more than one class"
set handle [open $out_dir/${tag}_classes.tsv]
puts [read $handle]
close $handle
say "wrote $out_dir/${tag}_*.tsv"
