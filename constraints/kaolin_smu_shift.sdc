# Kaolin-SMU top level constraints for scan shift

# The sign-off holds the scan enable by case analysis: at 1 in this shift
# mode, and at 0 in the function mode's constraints. The flow leaves it free,
# so that shift paths get their hold repair.
set ::SIGNOFF_MODE shift
set_case_analysis 1 [get_ports scan_en]
source [file join [file dirname [file normalize [info script]]] kaolin_smu.sdc]
