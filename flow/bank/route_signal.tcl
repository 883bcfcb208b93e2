# smu_bank signal route around the trunk: global route and detailed route; fill and the final views follow in flow/bank/finish.tcl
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
file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
