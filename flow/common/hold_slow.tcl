# Hold repair at SS alone, on aged cells, after the tree stage
source flow/common/kit.tcl
source flow/common/reports.tcl
read_kit_libraries SS
if {[info exists ::env(BANK_VIEWS)]} {
  read_liberty $::env(BANK_VIEWS)/smu_bank_SS.lib
}
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $rc_script
# The top's clock wires are estimated at the trunk layer's resistance, as in
# its tree and route stages.
if {[info exists ::env(TRUNK_LAYER)]} {
  set_wire_rc -clock -layer $::env(TRUNK_LAYER)
}
set_dont_use $dont_use_cells
estimate_parasitics -placement

# The tree stage repaired hold with fresh clock derates at both corners, so
# this corner's own derates find what that left.
set reports $::env(BUILD_DIR)/reports
report_worst_slack -min -digits 1 > $reports/hold_slow.txt
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
repair_design

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1 >> $reports/hold_slow.txt
report_worst_slack -max -digits 1 >> $reports/hold_slow.txt
write_cell_counts $reports/hold_slow_cells.txt

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
