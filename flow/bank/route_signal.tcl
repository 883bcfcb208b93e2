# smu_bank signal route around the trunk: global route, detailed route, fill, final views of the layout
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
set_dont_use $dont_use_cells

# Routing layers, as in the trunk's session
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

# Global route around the trunk
global_route -congestion_report_file $reports/route_congestion_trunk.rpt

# Detailed route
# The router's passes are bounded. Unbounded, it took about 2.5 minutes a
# pass past the 9th with the markers falling 3 to 4% a pass (251 left), so
# the stage ends with what is left and the DRC report lists it.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $reports/route_antennas.txt
file mkdir $::env(BUILD_DIR)/route
write_db $::env(BUILD_DIR)/route/smu_bank.odb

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
set report [open $reports/route.txt w]
puts $report [string trim $area]
close $report
report_worst_slack -max -digits 1 >> $reports/route.txt
report_tns -digits 1 >> $reports/route.txt
report_hold $reports/route.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/route.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $reports/route_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/route_paths.txt
write_clock_figures $reports/route_tree.txt
write_cell_counts $reports/route_cells.txt
