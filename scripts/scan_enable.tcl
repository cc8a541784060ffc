# Scan enable paths in the sign-off modes

# The specification (Ports) gives scan_en an input budget of 400 ps, and a
# test pattern lowers it for one capture edge and raises it again on the
# 200 MHz test clock. This check finds every pin that scan_en reaches
# through buffers and inverters (the scan flops' SE pins and the clock
# gates' test enables), reads the SDC in each sign-off mode, and measures
# each pin's setup slack at SS and hold slack at FF, one mode and corner a
# session, as sign-off times them. It fails when a pin is timed in no mode,
# when a slack is negative, or when the cone holds no pin. Arrivals are
# those of the propagated tree when the database has one (CHECK_TREE=1,
# the default with CHECK_SPEF), and of ideal clocks otherwise.

set project [file dirname [file dirname [file normalize [info script]]]]

proc say {text} {
  puts "scan_enable: $text"
  flush stdout
}

proc fail {text} {
  puts "FAIL: $text"
  puts "scan_enable: FAIL"
  exit 1
}

source $project/scripts/check_inputs.tcl

# Check the inputs
set database [need_file CHECK_ODB]
set sdc [file normalize [setting CHECK_SDC $project/constraints/pasilla_chz.sdc]]
if {![file exists $sdc]} {
  fail "the SDC $sdc does not exist"
}
set spef [setting CHECK_SPEF ""]
set parasitics [setting CHECK_PARASITICS [expr {$spef eq "" ? "placement" : "spef"}]]
if {$parasitics ni {placement spef}} {
  fail "CHECK_PARASITICS is $parasitics, not placement or spef"
}
if {$parasitics eq "spef"} {
  need_file CHECK_SPEF
}
set tree [setting CHECK_TREE [expr {$parasitics eq "spef" ? 1 : 0}]]
if {$tree ni {0 1}} {
  fail "CHECK_TREE is $tree, not 0 or 1"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set modes {func shift}
set sessions {SS setup FF hold}
set work [file normalize [setting CHECK_WORK scan_enable]]

# Run each mode and corner in a session of its own
if {![info exists ::env(CHECK_MODE)]} {
  file mkdir $work
  say "database $database, parasitics $parasitics, SDC $sdc, tree [expr {$tree ? "propagated" : "ideal"}]"
  foreach mode $modes {
    foreach {corner check} $sessions {
      file delete $work/$mode.$corner.txt
      set command [list openroad -no_init -no_splash -exit -threads [setting CHECK_THREADS 4] [info script]]
      set status [catch {exec env CHECK_MODE=$mode CHECK_CORNER=$corner CHECK_PARASITICS=$parasitics \
                           CHECK_TREE=$tree CHECK_SDC=$sdc CHECK_WORK=$work {*}$command 2>@1} output]
      foreach line [split $output "\n"] {
        if {[string match "scan_enable:*" $line] || [string match "FAIL:*" $line] || [string match "  *" $line]
            || [string match "Startpoint*" $line] || [string match "Endpoint*" $line] || [string match "Path *" $line]
            || [regexp {^ +-?[0-9]} $line] || [string match "*slack*" $line] || [string match "----*" $line]} {
          puts $line
        }
      }
      if {$status || ![file exists $work/$mode.$corner.txt]} {
        fail "the $mode session at $corner stopped without a result (status $status); its output is above"
      }
    }
  }

  # Join the sessions: every pin must be timed, setup at SS and hold at FF,
  # in some mode, and no timed slack may be negative
  set pins {}
  set failures 0
  foreach mode $modes {
    foreach {corner check} $sessions {
      set stream [open $work/$mode.$corner.txt]
      foreach line [split [string trim [read $stream]] "\n"] {
        lassign $line pin kind slack
        dict set pins $pin kind $kind
        if {$slack ne "untimed"} {
          dict set pins $pin $check $mode 1
          if {$slack < 0} {
            incr failures
            if {$failures <= 20} {
              puts [format "FAIL: %s (%s) misses %s by %.1f ps in %s mode at %s" $pin $kind $check [expr {-$slack}] $mode $corner]
            }
          }
        }
      }
      close $stream
    }
  }
  if {[dict size $pins] == 0} {
    fail "scan_en reaches no pin"
  }
  foreach check {setup hold} {
    set untimed {}
    dict for {pin entry} $pins {
      if {![dict exists $entry $check]} {
        lappend untimed "$pin ([dict get $entry kind])"
      }
    }
    if {[llength $untimed]} {
      incr failures
      puts [format "FAIL: %d of %d scan enable pins have no %s check in any sign-off mode (%s), among them %s" \
              [llength $untimed] [dict size $pins] $check $modes [join [lrange $untimed 0 2] ", "]]
    } else {
      say [format "all %d scan enable pins have a %s check in some sign-off mode" [dict size $pins] $check]
    }
  }
  if {$failures} {
    say "FAIL"
    exit 1
  }
  say "PASS"
  exit 0
}

# One mode and corner
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set check [dict get $sessions $corner]
source $project/scripts/corner_libraries.tcl
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}
set ::SIGNOFF_MODE $mode
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
set ::env(FLOW_DIR) $project/flow
if {$parasitics eq "spef"} {
  read_spef $spef
}
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $sdc
if {$parasitics eq "placement"} {
  source $project/flow/parasitics.tcl
  estimate_parasitics -placement
}

# Find the pins that scan_en reaches through buffers and inverters
# A buffer or inverter passes scan_en on from its one input to its output;
# any other input pin ends the walk there.
proc buffer_output {inst} {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return ""
  }
  set output ""
  set inputs [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
      continue
    }
    if {![$iterm isInputSignal]} {
      continue
    }
    set iterm
  }]
  if {[llength $inputs] != 1 || $output eq "" || [$output getNet] eq "NULL"} {
    return ""
  }
  return $output
}

proc walk_enable {net} {
  if {[dict exists $::walked [$net getName]]} {
    return
  }
  dict set ::walked [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [buffer_output $inst]
    if {$output ne ""} {
      incr ::buffers
      walk_enable [$output getNet]
    } else {
      lappend ::enable_pins [list "[$inst getName]/[[$iterm getMTerm] getName]" "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}

set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  fail "the design has no port scan_en"
}
set walked [dict create]
set enable_pins {}
set buffers 0
walk_enable [$port getNet]
if {[llength $enable_pins] == 0} {
  fail "$mode at $corner: scan_en reaches no pin"
}
# Every scan flop's and clock gate's SE pin must be among them
set reached [dict create]
foreach entry $enable_pins {
  dict set reached [lindex $entry 0] 1
}
set missing {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  if {$iterm ne "NULL" && ![dict exists $reached "[$inst getName]/SE"]} {
    lappend missing "[$inst getName]/SE"
  }
}
if {[llength $missing]} {
  fail "$mode at $corner: [llength $missing] scan flop or clock gate SE pins are not reached from scan_en, among them [join [lrange $missing 0 2] ", "]"
}

set kinds [dict create]
foreach entry $enable_pins {
  set kind [lindex $entry 1]
  regsub {_ASAP7_75t_[LRS]+} $kind {} kind
  regsub {x[0-9a-zA-Z]+/} $kind {/} kind
  dict incr kinds $kind
}
say "$mode at $corner: scan_en reaches [llength $enable_pins] pins through $buffers buffers and inverters: [join [lmap {kind count} $kinds {string cat "$count $kind"}] ", "]"

# Measure each pin's slack
set property [expr {$check eq "setup" ? "slack_max" : "slack_min"}]
set stream [open $work/$mode.$corner.txt.part w]
set timed 0
set worst ""
set worst_pin ""
foreach entry $enable_pins {
  lassign $entry name kind
  set pin [get_pins $name]
  set slack [get_property $pin $property]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    puts $stream "[get_full_name $pin] $kind untimed"
    continue
  }
  # get_property gives the time in the SDC's unit, ps
  incr timed
  puts $stream [format "%s %s %.2f" [get_full_name $pin] $kind $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
}
close $stream
file rename -force $work/$mode.$corner.txt.part $work/$mode.$corner.txt
if {$timed == 0} {
  say "$mode at $corner: no $check check on any of the [llength $enable_pins] pins"
} else {
  say [format "%s at %s: %s timed on %d of %d pins, worst %.1f ps at %s" $mode $corner $check $timed [llength $enable_pins] $worst $worst_pin]
  report_checks -from [get_ports scan_en] -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
exit 0
