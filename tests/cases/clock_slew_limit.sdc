# Clock-path slew limit of 10 ps
# Expected: over the clock-path limit
source [file join [file dirname [info script]] .. .. constraints pasilla_chz.sdc]
set_max_transition -clock_path 10 [get_clocks clk]
