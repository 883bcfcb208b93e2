# The constraints of a final level as the slow corner reads them, for hand-off
source flow/common/kit.tcl
if {[info exists ::env(BANK_VIEWS)]} {
  source flow/top/views.tcl
  read_top_libraries SS
} else {
  read_kit_libraries SS
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The derates of the long-life grade, and the port budgets resolved against
# the built tree, go out as plain commands, so the file needs neither the
# kit nor the sign-off's helpers.
write_sdc -digits 4 $::env(STAGE_OUTPUT)
