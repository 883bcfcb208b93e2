# Kaolin-SMU top level constraints for scan shift

# Only the sign-off's shift mode holds the scan enable. The flow leaves it
# free, so that shift paths get their hold repair.
set ::SIGNOFF_MODE shift
set_case_analysis 1 [get_ports scan_en]
source [file join [file dirname [file normalize [info script]]] kaolin_smu.sdc]
