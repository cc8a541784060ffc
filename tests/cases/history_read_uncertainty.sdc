# Functional constraints with 400 ps of setup uncertainty
# Expected: the one-cycle read misses
source [file join [file dirname [info script]] .. .. constraints pasilla_chz.sdc]
set_clock_uncertainty -setup 400 [get_clocks clk]
