# Eight-instance trial top

set platform $::env(FLOW_HOME)/platforms/asap7
set block_lef $::env(TRIAL_LEF)
set liberty $::env(TRIAL_LIBERTY)
set corner $::env(TRIAL_CORNER)
set work $::env(TRIAL_WORK)
file mkdir $work

# Stack the instances north to south
# The pitch leaves a 6.48 um channel below each instance for the wires and
# the clock buffer that reach its south pins, and is a multiple of the
# block's 10.8 um M8 strap pitch, so the gaps between those straps line up
# from one instance to the next.
set instances 8
set pitch 118.8
set margin_x 21.6
set margin_y 6.48

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

# Apply a bad input
if {[info exists ::env(TRIAL_CASE)] && $::env(TRIAL_CASE) ne ""} {
  puts "trial_top: case $::env(TRIAL_CASE)"
  source $::env(TRIAL_CASE)
}

# Read the technology, the cells and the block
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $block_lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $liberty
puts "trial_top: read $block_lef and $liberty"

# Check the pins of the abstract
set master [[ord::get_db] findMaster pasilla_chz]
if {$master eq "NULL"} {
  error "trial_top: no macro pasilla_chz in $block_lef"
}
set width [$master getWidth]
set height [$master getHeight]
set signals {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set edges {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == 0} { lappend edges west }
      if {[$box xMax] == $width} { lappend edges east }
      if {[$box yMin] == 0} { lappend edges south }
      if {[$box yMax] == $height} { lappend edges north }
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    if {[lsort -unique $layers] ne "M9"} {
      fail "supply pin $name is on [lsort -unique $layers], not on M9 alone"
    }
    dict set supplies $name [llength $layers]
    continue
  }
  lappend signals $name
  switch -glob -- $name {
    s_axis_* { set expected west }
    m_axis_* { set expected east }
    default { set expected south }
  }
  if {[lsort -unique $edges] ne $expected} {
    fail "pin $name is on the [join [lsort -unique $edges] { and }] edge, not on the $expected edge"
  }
}
foreach supply {VDD VSS} {
  if {![info exists supplies] || ![dict exists $supplies $supply]} {
    fail "the abstract has no $supply pin"
  } else {
    puts "trial_top: $supply has [dict get $supplies $supply] shapes on M9"
  }
}
puts "trial_top: checked the edges of [llength $signals] signal pins"

# Check the obstructions of the abstract
set covered {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $covered} {
    fail "no obstruction covers the whole outline on $layer"
  }
}
puts "trial_top: outline obstructed on [lsort -unique $covered]"

# Check the clock-tree path of the timing model
set stream [open $liberty]
set text [read $stream]
close $stream
if {![regexp {pin\("clk"\) \{(.*?)\n    \}} $text -> clock_pin]} {
  error "trial_top: no clk pin in $liberty"
}
foreach side {min max} {
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
  if {![regexp $pattern $clock_pin -> tree($side)]} {
    fail "clk has no ${side}_clock_tree_path in $liberty"
    set tree($side) 0.0
  }
}
if {![regexp {comment : "mean register clock arrival ([0-9.]+) ps";} $text -> arrival]} {
  error "trial_top: no mean register clock arrival in the comment of $liberty"
}
puts [format "trial_top: clock-tree path %.1f to %.1f ps, register mean %.1f ps" $tree(min) $tree(max) $arrival]
if {$arrival < $tree(min) || $arrival > $tree(max)} {
  fail "the mean register clock arrival $arrival ps lies outside the clock-tree path of $liberty"
}

# Write the top netlist
# Each instance gets ports of its own, named after its antenna, and all
# eight share clk.
set buses {}
foreach name $signals {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set ports {}
set declarations {}
set instances_text {}
for {set index 0} {$index < $instances} {incr index} {
  set connections {}
  dict for {base bits} $buses {
    set direction [expr {[[$master findMTerm [expr {[llength $bits] ? "$base\[0\]" : $base}]] getIoType] eq "OUTPUT" ? "output" : "input"}]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:0\] " : ""}]
    if {$base eq "clk"} {
      lappend connections ".clk(clk)"
      continue
    }
    lappend ports a${index}_$base
    lappend declarations "  $direction ${range}a${index}_$base;"
    lappend connections ".$base\(a${index}_$base\)"
  }
  lappend instances_text "  pasilla_chz u_antenna$index (\n    [join $connections ",\n    "]\n  );"
}
set stream [open $work/trial_top.v w]
puts $stream "module trial_top (clk, [join $ports {, }]);"
puts $stream "  input clk;"
puts $stream [join $declarations "\n"]
puts $stream [join $instances_text "\n"]
puts $stream "endmodule"
close $stream
read_verilog $work/trial_top.v
link_design trial_top
puts "trial_top: linked $instances instances of pasilla_chz"

# Place the instances side by side
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [odb::Rect]
$die init 0 0 [expr {round((2 * $margin_x) * $dbu) + $width}] [expr {round((2 * $margin_y + ($instances - 1) * $pitch) * $dbu) + $height}]
$block setDieArea $die
for {set index 0} {$index < $instances} {incr index} {
  set instance [$block findInst u_antenna$index]
  $instance setOrient R0
  $instance setLocation [expr {round($margin_x * $dbu)}] [expr {round(($margin_y + $index * $pitch) * $dbu)}]
  $instance setPlacementStatus FIRM
}
puts [format "trial_top: die %.2f x %.2f um, pitch %.2f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $pitch]

# Check the placement
set boxes {}
foreach instance [$block getInsts] {
  set box [$instance getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "[$instance getName] lies outside the die"
  }
  lappend boxes [list [$instance getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set overlaps 0
foreach first $boxes {
  foreach second $boxes {
    lassign $first name1 x1 y1 x2 y2
    lassign $second name2 u1 v1 u2 v2
    if {[string compare $name1 $name2] >= 0} continue
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      fail "$name1 overlaps $name2"
      incr overlaps
    }
  }
}
puts "trial_top: [llength $boxes] instances placed, $overlaps overlaps"
write_def $work/trial_top.def

# Constrain the top as the block's budgets ask
# The top's tree ends at the block's clk pin, and the model carries the
# block's own tree in every arc. The virtual clock top stands for the top's
# registers on the block's ports, clocked at the block's mean register
# arrival, from which the budgets count.
create_clock -name clk -period 813.8 [get_ports clk]
set_propagated_clock [get_clocks clk]
create_clock -name top -period 813.8
set_clock_latency $arrival [get_clocks top]
set_clock_uncertainty -setup 25 [get_clocks {clk top}]
set_clock_uncertainty -hold 8 [get_clocks {clk top}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
set budgets {
  s_axis input 530
  rst_n input 400
  scan_in input 400
  m_axis output 370
  scan_out output 400
}
foreach {group direction budget} $budgets {
  set group_ports [get_ports a*_${group}*]
  set_${direction}_delay -clock top -max $budget $group_ports
  set_${direction}_delay -clock top -min 0 $group_ports
}

# Time one instance's ports through the model
# scan_en has no arc in the functional model, which holds it at 0.
set pins_without_arcs {}
foreach name $signals {
  if {$name in {clk scan_en}} continue
  set pin [get_pins u_antenna0/$name]
  if {[llength [get_timing_edges -from [get_pins u_antenna0/clk] -to $pin]] == 0} {
    lappend pins_without_arcs $name
  }
}
if {[llength $pins_without_arcs]} {
  fail "no arc from clk to [join $pins_without_arcs {, }] in $liberty"
}
foreach {group direction budget} $budgets {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set through [get_ports a0_${group}*]
    set paths [expr {$direction eq "input" ? [find_timing_paths -from $through -path_delay $side] : [find_timing_paths -to $through -path_delay $side]}]
    if {[llength $paths] == 0} {
      fail "no $check path for a0_${group}"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "trial_top: %-8s %-6s budget %3d ps, %-5s slack %7.1f ps, %s to %s" $group $direction $budget $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      fail "a0_${group} misses $check by [format %.1f [expr {-$slack}]] ps"
    }
  }
}
report_checks -to [get_ports a0_m_axis*] -path_delay max -format full_clock_expanded > $work/output_path.rpt
report_checks -from [get_ports a0_s_axis*] -path_delay max -format full_clock_expanded > $work/input_path.rpt

if {$failures} {
  puts "trial_top: FAIL ($failures)"
  exit 1
}
puts "trial_top: PASS"
