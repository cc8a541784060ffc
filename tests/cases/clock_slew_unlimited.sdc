# Clock without a clock-path slew limit
# Expected: the SDC sets no clock-path slew limit
create_clock -name clk -period 813.8 [get_ports clk]
set_propagated_clock [get_clocks clk]
