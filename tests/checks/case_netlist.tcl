# Damaged netlist for a scan case

read_db $::env(CHECK_ODB)
source $::env(CHECK_CASE)
write_verilog $::env(CHECK_NETLIST)
