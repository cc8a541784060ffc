# Sub-filter low product bit equivalence

# Read the filter and its copy with one bit of partial_low inverted
read_verilog ../../../rtl/sub_filter.v ../../../rtl/sub_coefficients.v ../../../rtl/clock_gate.v ../../../sim/cells/ICGx1_ASAP7_75t_R.v
hierarchy -top sub_filter
proc; flatten; memory; memory_map; opt_clean
rename sub_filter gold
design -stash gold

read_verilog ../../../build/rtl-subbank/sub_filter_low_bit.v ../../../rtl/sub_coefficients.v ../../../rtl/clock_gate.v ../../../sim/cells/ICGx1_ASAP7_75t_R.v
hierarchy -top sub_filter
proc; flatten; memory; memory_map; opt_clean
rename sub_filter gate
design -stash gate

# Match every register and port by name, except the sum that holds the bit
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist filter_low_bit.blacklist gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
