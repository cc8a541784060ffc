# Register-file clock lead on the final layout

# The specification (Clocking) clocks every register file at least 30 ps
# before the mean register clock arrival, which covers the macros' 50 ps
# hold requirement. Each clock pin has a clock gate of its own, and the
# clock tree step hangs each macro's two gates on a tree net for that on its
# estimate; this check measures both clock pins of every macro through their
# gates on the final extraction, at FF and at SS, each arrival midway between
# early and late as the SDC's at_mean_arrival takes it.

set project [file dirname [file dirname [file normalize [info script]]]]
set limit_ps 30.0

proc finish {failures} {
  if {$failures} {
    puts "macro_clock: FAIL"
    exit 1
  }
  puts "macro_clock: PASS"
  exit 0
}

foreach name {CHECK_ODB CHECK_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL: $name is not set or names no file"
    finish 1
  }
}

source $project/scripts/corner_libraries.tcl
set failures 0
set measured 0
foreach corner {FF SS} {
  # One corner a session, as sign-off times it
  if {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne $corner} {
    continue
  }
  if {![info exists ::env(CHECK_CORNER)]} {
    set command [list openroad -no_init -no_splash -exit -threads 4 [info script]]
    set status [catch {exec env CHECK_CORNER=$corner {*}$command 2>@1} output]
    puts $output
    if {$status} {
      incr failures
    }
    incr measured
    continue
  }
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_db $::env(CHECK_ODB)
  if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
  }
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE func
  read_sdc $project/constraints/pasilla_chz.sdc
  lassign [::clock_arrival::measure clk] clock_name register_pins mean_arrival
  if {[llength $register_pins] == 0} {
    puts "FAIL: no register clock arrival at $corner"
    finish 1
  }
  set mean [lindex [dict values $mean_arrival] 0]
  set macros 0
  set worst_lead 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    foreach pin_name {rclk wclk} {
      set pin [sta::find_pin "[$inst getName]/$pin_name"]
      if {$pin eq "NULL" || $pin eq ""} {
        puts "FAIL: [$inst getName]/$pin_name not found"
        incr failures
        continue
      }

      # Find the pin's own clock gate
      set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        puts "FAIL: [$inst getName]/$pin_name is not driven by a clock gate"
        incr failures
        set gate_name "no gate"
      } else {
        set gate [$driver getInst]
        set gate_name "[$gate getName] ([[$gate getMaster] getName]) from [[[$gate findITerm CLK] getNet] getName]"
      }
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $found $clock_name]} {
        puts "FAIL: [$inst getName]/$pin_name has no clock arrival at $corner"
        incr failures
        continue
      }
      set arrival [lindex [dict values [dict get $found $clock_name]] 0]
      set lead [expr {($mean - $arrival) * 1e12}]
      set worst_lead [expr {min($worst_lead, $lead)}]
      puts [format "macro_clock: %s/%s at %s clocked %.1f ps before the mean register arrival (%.1f ps), through %s" \
              [$inst getName] $pin_name $corner $lead [expr {$mean * 1e12}] $gate_name]
      if {$lead < $limit_ps} {
        puts [format "FAIL: %s/%s is clocked only %.1f ps before the mean at %s, against %.1f ps" \
                [$inst getName] $pin_name $lead $corner $limit_ps]
        incr failures
      }
    }
  }
  if {$macros == 0} {
    puts "FAIL: no macro in the design"
    incr failures
  }
  puts [format "macro_clock: %d macros at %s, least lead %.1f ps" $macros $corner $worst_lead]
  finish $failures
}
if {$measured != 2} {
  puts "FAIL: $measured of 2 corners measured"
  incr failures
}
finish $failures
