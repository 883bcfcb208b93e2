# smu_bank ECO on the routed database: slew, setup and hold repair on extracted parasitics, then an incremental route
source flow/common/kit.tcl
source flow/common/corners.tcl
source flow/common/reports.tcl
read_repair_corners
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $rc_script

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

# Extracted parasitics of the routed bank
read_spef -corner slow $::env(SPEF_FILE)
read_spef -corner fast $::env(SPEF_FILE)
report_worst_slack -max -digits 1 > $reports/eco_before.txt
report_tns -digits 1 >> $reports/eco_before.txt
report_worst_slack -min -digits 1 >> $reports/eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/eco_before.txt

# Cells before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Port buffers
# Setup repair in the earlier stages moved some loads onto the input ports.
# Each input that drives anything but one buffer gets a buffer of its own at
# its pin, and the repairs below keep every buffer.
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  incr port_buffers
  insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts "eco: $port_buffers port buffers"

# Repair
# Only the nets that the repair touches lose their extracted parasitics, and
# they fall back to the wire load model, so the next extraction has the last
# word on them.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose

# Placement of new and resized cells
# Every other cell is locked, so that only the changed ones move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Wires of the changed nets
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Detailed route
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
check_antennas -report_file $reports/eco_antennas.txt

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Final database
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
set report [open $reports/eco.txt w]
puts $report [string trim $area]
close $report
report_worst_slack -max -digits 1 >> $reports/eco.txt
report_tns -digits 1 >> $reports/eco.txt
report_worst_slack -min -digits 1 >> $reports/eco.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/eco.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/eco_paths.txt
write_clock_figures $reports/eco_tree.txt
write_cell_counts $reports/eco_cells.txt
