# kaolin_smu signal route around the trunk: global route, detailed route, fill, final views of the layout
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
file mkdir $::env(BUILD_DIR)/route
write_db $::env(BUILD_DIR)/route/kaolin_smu.odb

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

# Supply check
# The kit's rules give M8 and M9 no resistance, which stops the grid check,
# so they get the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
check_power_grid -net VDD
check_power_grid -net VSS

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
write_tree_figures $reports/route_tree.txt
write_cell_counts $reports/route_cells.txt
write_worst_paths $reports/route_worst.txt

# Trunk layers
# Wire length of the trunk nets by layer, from the routed wires.
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk [get_nets [$net getName]]
  }
}
# The router reports through the logger, which tee captures.
tee -quiet -variable trunk_wires {
  foreach net $trunk {
    report_wire_length -net $net -detailed_route -verbose
  }
}
set layer_lengths {}
foreach {match layer length} [regexp -all -inline {Layer (M[0-9]+)\s*:\s*([0-9.]+)um} $trunk_wires] {
  if {![dict exists $layer_lengths $layer]} {
    dict set layer_lengths $layer 0.0
  }
  dict set layer_lengths $layer [expr {[dict get $layer_lengths $layer] + $length}]
}
set report [open $reports/route_trunk.txt w]
puts $report "trunk nets [llength $trunk]"
dict for {layer length} [lsort -stride 2 -index 0 $layer_lengths] {
  puts $report [format "%s %.1f um" $layer $length]
}
close $report
