# Bad input for check-scan-enable: scan_en held in every sign-off mode
# Expected: scan enable pins have no setup check in any sign-off mode
# The project's SDC with scan_en held at 1 in shift mode, as the constraints
# held it before shift mode left it free, so that no sign-off mode times a
# path from scan_en.
source [file join [file dirname [file normalize [info script]]] .. .. constraints pasilla_chz.sdc]
if {$pasilla_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}
