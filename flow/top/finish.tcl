# The end of every kaolin_smu routing stage, in a session of its own after the trunk check: fill, the final database, the supply check and extracted timing
# The router reads the design once in a session, so the trunk sessions that
# follow a route (flow/common/trunk_rounds.sh) run between the route and
# this one. REPORT_PREFIX names the stage's reports. The session reads the
# constraints without the ECO rounds' bank input margin, so its figures are
# those of the constraints as written, and reads them after the extraction,
# as the ECO rounds do: at_mean_arrival picks the port budgets' reference
# register from the latencies that the session has when the constraints are
# read. Read before it, on trunk-5's ECO round one, the worst path (scan_en
# to the pclk scan enables, a bound that only the flow times) read -56.6 ps,
# against -30.6 ps in the round's own session.
source flow/top/views.tcl
source flow/top/corners.tcl
source flow/top/tree_figures.tcl
source flow/common/reports.tcl
source flow/common/hold.tcl
read_top_repair_corners
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set report_prefix $::env(REPORT_PREFIX)

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Final database
# The database and DEF are written before extraction, which drops the
# router's patches, and are not written again after it.
file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
write_verilog [file rootname $::env(STAGE_OUTPUT)].v

# Supply check, after the route stage
# The kit's rules give M8 and M9 no resistance, which stops the grid check,
# so they get the extraction rules' values here.
if {$report_prefix eq "route"} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# Extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(STAGE_OUTPUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
read_sdc $::env(SDC_FILE)
source $rc_script
set_wire_rc -clock -layer $::env(TRUNK_LAYER)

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
write_tree_figures $reports/${report_prefix}_tree.txt
write_cell_counts $reports/${report_prefix}_cells.txt
write_worst_paths $reports/${report_prefix}_worst.txt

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
set report [open $reports/${report_prefix}_trunk.txt w]
puts $report "trunk nets [llength $trunk]"
dict for {layer length} [lsort -stride 2 -index 0 $layer_lengths] {
  puts $report [format "%s %.1f um" $layer $length]
}
close $report
