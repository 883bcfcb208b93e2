# kaolin_smu signal route around the trunk: global route and detailed route; fill and the final views follow in flow/top/finish.tcl
source flow/top/views.tcl
source flow/top/corners.tcl
source flow/top/tree_figures.tcl
source flow/common/hold.tcl
read_top_repair_corners
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $rc_script
set_wire_rc -clock -layer $::env(TRUNK_LAYER)

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_dont_use $dont_use_cells

# Routing layers, as in the trunk's session
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(CLOCK_LAYERS) $::env(CLOCK_ADJUSTMENT)

# Global route around the trunk
global_route -congestion_report_file $reports/route_congestion_trunk.rpt

# Detailed route
# The router's passes are bounded, so the stage ends with what is left and
# the DRC report lists it.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $reports/route_antennas.txt
file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)

# Markers by rule and layer
set markers {}
if {[file exists $reports/route_drc.rpt]} {
  set file [open $reports/route_drc.rpt]
  set type {}
  while {[gets $file line] >= 0} {
    if {[regexp {violation type:\s*(.*)$} $line -> found]} {
      set type [string trim $found]
    } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
      dict incr markers "$type $layer"
    }
  }
  close $file
}
set report [open $reports/route_markers.txt w]
puts $report "markers [tcl::mathop::+ 0 {*}[dict values $markers]]"
dict for {key count} [lsort -stride 2 -index 0 $markers] {
  puts $report "$key $count"
}
close $report
