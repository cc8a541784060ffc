# Clock-pin slew against the SDC

set project [file dirname [file dirname [file normalize [info script]]]]
set modes {func shift}
set corners {SS TT FF}

proc finish {failures} {
  if {$failures} {
    puts "clock_slew: FAIL"
    exit 1
  }
  puts "clock_slew: PASS"
  exit 0
}

set sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : "$project/constraints/pasilla_chz.sdc"}]
if {![file exists $sdc]} {
  puts "FAIL: $sdc does not exist"
  finish 1
}

# Return the commands of a Tcl file and of the files it sources by a literal path
proc sdc_commands {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  regsub -all {\\\n} $text { } text
  set commands {}
  foreach line [split $text "\n;"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend commands $line
    if {[regexp {^source\s+(\S+)$} $line -> sourced] && [file exists $sourced]} {
      lappend commands {*}[sdc_commands $sourced]
    }
  }
  return $commands
}

# Measure one mode at one corner
if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  set corner $::env(CHECK_CORNER)
  source $project/scripts/corner_libraries.tcl
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]

  # Collect the clock tree from the clock port to the register pins
  set queue [list [[$block findBTerm clk] getNet]]
  set seen {}
  set pins {}
  set buffers 0
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
        set output [$inst findITerm Y]
        incr buffers
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {$buffers == 0} {
    puts "FAIL: $mode $corner: the clock port drives no buffer, so there is no clock tree to measure"
    exit 1
  }

  # Constrain and annotate
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $::env(CHECK_SDC_PATH)
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }

  # Read the limit back as the timer holds it
  set written $::env(CHECK_WORK)/clock_slew_${mode}_${corner}.sdc
  write_sdc -digits 4 $written
  set limit {}
  foreach line [sdc_commands $written] {
    if {[regexp {^set_max_transition\s+(.*)$} $line -> arguments] && [string first -clock_path $arguments] >= 0} {
      if {![regexp {(?:^|\s)([0-9.]+)\s} "$arguments " -> value]} {
        puts "FAIL: $mode $corner: cannot read '$line'"
        exit 1
      }
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit eq ""} {
    puts "FAIL: $mode $corner: the mode sets no clock-path slew limit"
    exit 1
  }

  # Read the slew at every pin of the tree
  set worst 0.0
  set worst_pin {}
  set over 0
  foreach name $pins {
    set pin [get_pins -quiet [string map {\\ {}} $name]]
    if {[llength $pin] != 1} {
      puts "FAIL: $mode $corner: cannot find pin $name"
      exit 1
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      puts "FAIL: $mode $corner: no slew at $name"
      exit 1
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 10} {
        puts [format "FAIL: %s %s: %s has %.1f ps, over the clock-path limit of %.1f ps" $mode $corner $name $slew $limit]
      }
    }
  }
  puts [format "clock_slew: %s %s: figure: worst %.1f ps at %s over %d clock pins; limit %.1f ps" $mode $corner $worst $worst_pin [llength $pins] $limit]
  exit [expr {$over > 0}]
}

# Look for a clock-path limit in the SDC
puts "clock_slew: reading $sdc"
set limited 0
foreach line [sdc_commands $sdc] {
  if {[regexp {^set_max_transition\s} $line] && [string first -clock_path $line] >= 0} {
    puts "clock_slew: found '$line'"
    set limited 1
  }
}
if {!$limited} {
  puts "FAIL: the SDC sets no clock-path slew limit (no set_max_transition -clock_path in [file tail $sdc] or the files it sources), so there is nothing to measure"
  finish 1
}

# Run each mode at each corner
if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL: CHECK_ODB does not name a database"
  finish 1
}
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : [file dirname $::env(CHECK_ODB)]}]
file mkdir $work
set ::env(CHECK_WORK) $work
set ::env(CHECK_SDC_PATH) [file normalize $sdc]
set failures 0
foreach mode $modes {
  foreach corner $corners {
    puts "clock_slew: measuring mode $mode at $corner"
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_CORNER) $corner
    set log $work/clock_slew_${mode}_${corner}.log
    set status [catch {exec openroad -no_init -no_splash -exit -threads 3 [info script] > $log 2>@1} message]
    set handle [open $log]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^(clock_slew:|FAIL:|Error|\[ERROR)} $line]} {
        puts $line
      }
    }
    close $handle
    if {$status} {
      puts "FAIL: mode $mode at $corner did not pass (see $log)"
      incr failures
    }
  }
}
finish $failures
