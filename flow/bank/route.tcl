# smu_bank routing: global route, repair, antennas and the trunk routed alone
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

# Routing layers
# The router takes one layer range for all clock nets, so the leaves join
# the trunk on M5 and M6. That matches the tree, which was built with M5's
# resistance for every clock wire.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

# Global route
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_global.txt
report_tns -digits 1 >> $reports/route_global.txt
report_hold $reports/route_global.txt

# Repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_hold_fresh $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# Antennas
# ASAP7's technology LEF has no antenna rules, so the check is expected to
# find nothing, and the repair runs only if it does.
if {[check_antennas -report_file $reports/route_antennas_global.txt]} {
  repair_antennas
  check_placement -verbose
}

# Trunk first
# The router has no layer bound for one net, and with every net at once it
# stepped the trunk through M4 between M5 tracks (48 wires and vias in
# bank-9). The trunk nets are routed alone first, along guides on M5 and M6,
# and the other nets then route around them. On bank-9's tree that left 9 off
# those layers and no marker, and the second route kept the trunk's wires.
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getNonDefaultRule] ne $trunk_rule} {
    $net clearGuides
  }
}
detailed_route -output_drc $reports/route_trunk_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1

# Trunk database
# The stage then routes the nets that the trunk check fails again inside a
# layer fence (flow/common/trunk_rounds.sh), and the other nets in a session
# of their own (route_signal.tcl).
file mkdir [file dirname $::env(TRUNK_OUTPUT)]
write_db $::env(TRUNK_OUTPUT)
