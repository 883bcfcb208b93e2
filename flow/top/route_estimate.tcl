# kaolin_smu global route of the placed top, to judge congestion in the spine and channels
source flow/top/views.tcl
read_top_libraries SS
read_db $::env(STAGE_INPUT)

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) 0.25

# Overflow is allowed, so that the run ends with its congestion report.
file mkdir $::env(BUILD_DIR)/reports
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_guides [file rootname $::env(STAGE_OUTPUT)].guide
