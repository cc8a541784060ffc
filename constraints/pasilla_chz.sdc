# Pasilla-CHZ constraints

# Select the mode
# Sign-off names the mode in SIGNOFF_MODE: func, the functional clock with
# scan_en low, or shift, the 200 MHz test clock with scan_en free. The flow
# leaves it unset, which times the functional clock with scan_en free so
# that shift paths and the scan enable's paths get hold repair too.
if {[info exists ::SIGNOFF_MODE]} {
  set pasilla_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set pasilla_mode $::env(SIGNOFF_MODE)
} else {
  set pasilla_mode flow
}
if {$pasilla_mode ni {func shift flow}} {
  error "pasilla_chz.sdc: unknown mode $pasilla_mode"
}

# Define clock clk
set clk_period [expr {$pasilla_mode eq "shift" ? 5000.0 : 813.8}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# Limit clock-path transitions
# 80 ps is a tenth of the functional period. The BUFx12 tree on M5 gives its
# sinks about 40 ps at SS, and the tree's builder holds every driver of a
# clock net below 80% of the limit to leave room for extraction.
set_max_transition -clock_path 80 [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files harder
# The fakeregfile views exist only at the typical corner, so their delays
# carry 10% each way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# Set scan_en for the mode
# A test pattern shifts with scan_en high, lowers it for one capture edge and
# raises it again, all on the 200 MHz test clock. In shift mode scan_en is
# therefore left free: its rise and fall are timed on the 5.0 ns clock to
# every scan flop's SE pin and every clock gate's test enable, against the
# 400 ps input budget for setup and 0 ps for hold, and the flops' D and SI
# paths are both timed.
if {$pasilla_mode eq "func"} {
  # Functional mode: scan_en is low, so every flop loads D and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$pasilla_mode eq "flow"} {
  # Flow mode: scan_en's paths are timed at 5.0 ns in sign-off's shift mode.
  # Here they get six functional cycles (4.88 ns) for setup, so repair
  # leaves the scan enable tree alone, and hold stays at the same edge, so
  # that hold repair covers them.
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  set_multicycle_path -hold 5 -from [get_ports scan_en]
}

# Drive inputs and load outputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budget ports against the mean clock arrival
# Before the tree this is '-clock clk'. Re-sourced after the tree with
# clock_tree_built set, it adds the reference pin of the register nearest
# the mean arrival at every corner.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Constrain the input stream s_axis
set stream_inputs [get_ports s_axis_*]
set_input_delay {*}$outside -max 530 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

# Constrain reset and scan inputs
set control_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max 400 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# Constrain the output stream m_axis
set stream_outputs [get_ports m_axis_*]
set_output_delay {*}$outside -max 370 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Constrain scan outputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$outside -max 400 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
