# Register files loaded with their Liberty power twice
# Expected: in the analysis, not the
# The analysis draws a macro's Liberty power by itself and adds the power set
# with set_pdnsim_inst_power. This case sets the Liberty power as well, as
# the check once did, so each register file draws it twice and the check's
# read-back of the current at the register-file pins must fail.
rename set_pdnsim_inst_power set_pdnsim_inst_power_given
proc set_pdnsim_inst_power {args} {
  set options [dict create {*}$args]
  set liberty [lindex [sta::instance_power [sta::find_instance [dict get $options -inst]] [sta::cmd_scene]] 3]
  dict set options -power [expr {[dict get $options -power] + $liberty}]
  set_pdnsim_inst_power_given {*}$options
}
