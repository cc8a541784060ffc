# Register-file clock lead on the final layout

# The specification (Clocking) clocks every register file at least 30 ps
# before the mean register clock arrival at the fast corner, which covers the
# macros' 50 ps hold requirement. The clock tree step places each macro's
# clock buffer for that on its estimate; this check measures both clock pins
# of every macro on the final extraction, at FF for the limit and at SS for
# the record, each arrival midway between early and late as the SDC's
# at_mean_arrival takes it.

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
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $found $clock_name]} {
        puts "FAIL: [$inst getName]/$pin_name has no clock arrival at $corner"
        incr failures
        continue
      }
      set arrival [lindex [dict values [dict get $found $clock_name]] 0]
      set lead [expr {($mean - $arrival) * 1e12}]
      set worst_lead [expr {min($worst_lead, $lead)}]
      puts [format "macro_clock: %s/%s at %s clocked %.1f ps before the mean register arrival (%.1f ps)" \
              [$inst getName] $pin_name $corner $lead [expr {$mean * 1e12}]]
      if {$corner eq "FF" && $lead < $limit_ps} {
        puts [format "FAIL: %s/%s is clocked only %.1f ps before the mean at FF, against %.1f ps" \
                [$inst getName] $pin_name $lead $limit_ps]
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
