# Timing-driven global placement at the slow corner, ideal clocks
source flow/common/kit.tcl
read_kit_libraries SS
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $rc_script

# Repair settings
# SLVT stays out of placement and buffering, so that its share is spent
# only where timing repair needs it.
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# New buffers join the supply nets
global_connect

# Reports
estimate_parasitics -placement
set report_file $::env(BUILD_DIR)/reports/global_place.txt
sta::with_output_to_variable area {
  report_design_area
}
set report [open $report_file w]
puts $report [string trim $area]
close $report
report_worst_slack -max -digits 1 >> $report_file
report_tns -digits 1 >> $report_file

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
