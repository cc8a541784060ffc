# Timing model without the arc to m_axis_tvalid
# Expected: no arc from clk to m_axis_tvalid
set stream [open $liberty]
set text [read $stream]
close $stream
set pin_start [string first {pin("m_axis_tvalid")} $text]
set arc_start [string first "      timing() \{" $text $pin_start]
set arc_end [string first "\n      \}\n" $text $arc_start]
if {$pin_start < 0 || $arc_start < 0 || $arc_end < 0} {
  error "trial_top_no_output_arc: no arc of m_axis_tvalid in $liberty"
}
set text [string replace $text $arc_start [expr {$arc_end + 8}] ""]
set liberty $work/pasilla_chz_no_output_arc.lib
set stream [open $liberty w]
puts -nonewline $stream $text
close $stream
