# Parasitic estimate against extraction

set project [file dirname [file dirname [file normalize [info script]]]]
set run [expr {[info exists ::env(RC_RUN)] ? $::env(RC_RUN) : "/var/cache/pasilla-chz/grid-220/results"}]
set output [expr {[info exists ::env(RC_OUTPUT)] ? $::env(RC_OUTPUT) : "$project/build/rc-correlation"}]
set stage [expr {[info exists ::env(RC_STAGE)] ? $::env(RC_STAGE) : "all"}]
set threads [expr {[info exists ::env(RC_THREADS)] ? $::env(RC_THREADS) : 4}]
set layer_rc [expr {[info exists ::env(RC_LAYER_RC)] ? $::env(RC_LAYER_RC) : "$output/layer_rc.tcl"}]
set path_count 100
file mkdir $output

proc say {text} {
  puts "rc_correlation: $text"
  flush stdout
}

# Run every stage in its own tool session
# Each stage reads a different database, and openroad holds one at a time.
if {$stage eq "all"} {
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  foreach step {routed global unit timing-extracted} {
    say "stage $step"
    exec >@stdout 2>@stderr env RC_STAGE=$step openroad -exit -no_splash -threads $threads [info script]
  }
  say "stage fit"
  exec >@stdout 2>@stderr $python $project/scripts/rc_correlation.py fit --output $output
  say "stage timing-estimated"
  exec >@stdout 2>@stderr env RC_STAGE=timing-estimated openroad -exit -no_splash -threads $threads [info script]
  say "stage compare"
  exec >@stdout 2>@stderr $python $project/scripts/rc_correlation.py compare --output $output
  say "done, results in $output"
  exit 0
}

proc read_slow_corner {database} {
  global project
  source $project/scripts/corner_libraries.tcl
  foreach library [corner_libraries SS] {
    read_liberty $library
  }
  say "reading $database"
  read_db $database
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  read_sdc $project/constraints/pasilla_chz.sdc
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# Write per-net lengths from the detailed routes
# Junction branches start at the point of the junction they name, and RECT
# patches are left out because they carry no length.
if {$stage eq "routed"} {
  say "reading $run/6_final.odb"
  read_db $run/6_final.odb
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
  set vias {M1 M2 M3 M4 M5 M6 M7 M8}
  set file [open $output/routed_lengths.csv w]
  puts $file "net,pins,[join $layers ,],[join {V1 V2 V3 V4 V5 V6 V7 V8} ,]"
  set decoder [odb::dbWireDecoder]
  set nets [signal_nets $block]
  say "decoding the wires of [llength $nets] signal nets"
  set done 0
  foreach net $nets {
    incr done
    if {$done % 10000 == 0} {
      say "decoded $done nets"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    array unset length
    array unset cuts
    array unset points
    foreach layer $layers { set length($layer) 0 }
    foreach layer $vias { set cuts($layer) 0 }
    set previous {}
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      switch -- $opcode {
        0 - 2 - 3 {
          set previous {}
        }
        1 {
          set previous $points([$decoder getJunctionValue])
        }
        4 - 5 {
          if {$opcode == 4} {
            lassign [$decoder getPoint] x y
          } else {
            lassign [$decoder getPoint_ext] x y
          }
          if {$previous ne ""} {
            lassign $previous px py
            set layer [[$decoder getLayer] getName]
            set length($layer) [expr {$length($layer) + abs($x - $px) + abs($y - $py)}]
          }
          set previous [list $x $y]
          set points([$decoder getJunctionId]) $previous
        }
        6 - 7 {
          set via [expr {$opcode == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
          incr cuts([[$via getBottomLayer] getName])
          set points([$decoder getJunctionId]) $previous
        }
      }
    }
    set row [list [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
    foreach layer $layers { lappend row [expr {$length($layer) / $dbu}] }
    foreach layer $vias { lappend row $cuts($layer) }
    puts $file [join $row ,]
  }
  close $file
  say "wrote $output/routed_lengths.csv"

  # Cross-check the decoding on a sample
  grt::create_wl_report_file $output/routed_lengths_check.csv 1
  set sample 0
  for {set index 0} {$index < [llength $nets]} {incr index 997} {
    grt::report_net_wire_length [lindex $nets $index] 0 1 1 $output/routed_lengths_check.csv
    incr sample
  }
  say "wrote the router's lengths of $sample nets to $output/routed_lengths_check.csv"
  exit 0
}

# Write the platform estimates and the global-route lengths
if {$stage eq "global"} {
  read_slow_corner $run/5_1_grt.odb
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  say "estimating from placement with the platform values"
  estimate_parasitics -placement -spef_file $output/estimate_placement_platform.spef
  say "estimating from global routes with the platform values"
  estimate_parasitics -global_routing -spef_file $output/estimate_global_platform.spef

  # Report lengths through the router's own call
  # report_wire_length finds nets by name, which misses the escaped bus
  # names, so the database nets are passed directly.
  set nets [signal_nets [ord::get_db_block]]
  say "reporting the global-route lengths of [llength $nets] nets"
  grt::create_wl_report_file $output/global_lengths.csv 1
  foreach net $nets {
    grt::report_net_wire_length $net 1 0 1 $output/global_lengths.csv
  }
  say "wrote $output/global_lengths.csv"
  exit 0
}

# Write the estimate's own length per layer and via count
# A unit value on one layer and a negligible one elsewhere makes the
# estimate's capacitance in fF the length in um that it sees on that layer.
if {$stage eq "unit"} {
  read_slow_corner $run/5_1_grt.odb
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set layers {M1 M2 M3 M4 M5 M6 M7}
  set vias {V1 V2 V3 V4 V5 V6}
  foreach unit [concat $layers $vias] {
    foreach layer $layers {
      set value [expr {$layer eq $unit ? 1.0 : 1e-10}]
      set_layer_rc -layer $layer -resistance $value -capacitance $value
    }
    foreach via $vias {
      set_layer_rc -via $via -resistance [expr {$via eq $unit ? 1.0 : 1e-10}]
    }
    say "estimating from global routes with unit values on $unit"
    estimate_parasitics -global_routing -spef_file $output/estimate_unit_$unit.spef
  }
  exit 0
}

proc write_slacks {file endpoints} {
  set channel [open $file w]
  puts $channel "endpoint,slack_ps"
  foreach endpoint $endpoints {
    set paths [find_timing_paths -to [get_pins $endpoint] -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $channel "$endpoint,"
      continue
    }
    puts $channel "$endpoint,[get_property [lindex $paths 0] slack]"
  }
  close $channel
  say "wrote $file"
}

# Time the worst endpoints on the extraction
if {$stage eq "timing-extracted"} {
  read_slow_corner $run/6_final.odb
  say "reading $run/6_final.spef"
  read_spef $run/6_final.spef
  report_worst_slack -max -digits 2
  set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  set endpoints {}
  set nets [dict create]
  foreach path $paths {
    lappend endpoints [get_full_name [get_property $path endpoint]]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set nets [get_full_name $net] 1
      }
    }
  }
  say "[llength $endpoints] endpoints, [dict size $nets] nets on their worst paths"
  set channel [open $output/worst_path_nets.txt w]
  puts $channel [join [dict keys $nets] \n]
  close $channel
  write_slacks $output/slack_extracted.csv $endpoints
  exit 0
}

# Time the same endpoints on the estimates
if {$stage eq "timing-estimated"} {
  read_slow_corner $run/5_1_grt.odb
  set endpoints {}
  set channel [open $output/slack_extracted.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lappend endpoints [lindex [split $line ,] 0]
  }
  close $channel

  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  foreach {name values} [list platform "" detailed $output/layer_rc_detailed.tcl fitted $layer_rc] {
    if {$values ne ""} {
      say "sourcing $values"
      source $values
    }
    say "estimating from global routes with the $name values"
    estimate_parasitics -global_routing -spef_file $output/estimate_global_$name.spef
    report_worst_slack -max -digits 2
    write_slacks $output/slack_$name.csv $endpoints
    if {$name ne "detailed"} {
      say "estimating from placement with the $name values"
      estimate_parasitics -placement
      report_worst_slack -max -digits 2
      write_slacks $output/slack_placement_$name.csv $endpoints
    }
  }
  exit 0
}

error "rc_correlation: unknown stage $stage"
