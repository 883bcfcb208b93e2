# The end of every smu_bank routing stage, in a session of its own after the trunk check: fill, the final database and its extracted timing
# The router reads the design once in a session, so the trunk sessions that
# follow a route (flow/common/trunk_rounds.sh) run between the route and
# this one. REPORT_PREFIX names the stage's reports.
source flow/common/kit.tcl
source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/common/hold.tcl
read_repair_corners
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $rc_script

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set report_prefix $::env(REPORT_PREFIX)

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Final database
# The database and DEF are written before extraction, which drops the
# router's patches.
file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUTPUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Reports
sta::with_output_to_variable area {
  report_design_area
}
set report [open $reports/${report_prefix}.txt w]
puts $report [string trim $area]
close $report
report_worst_slack -max -digits 1 >> $reports/${report_prefix}.txt
report_tns -digits 1 >> $reports/${report_prefix}.txt
report_hold $reports/${report_prefix}.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/${report_prefix}.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $reports/${report_prefix}_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/${report_prefix}_paths.txt
write_clock_figures $reports/${report_prefix}_tree.txt
write_cell_counts $reports/${report_prefix}_cells.txt
