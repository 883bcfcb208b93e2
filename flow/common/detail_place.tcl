# Electrical repair and legal placement at the slow corner, ideal clocks
source flow/common/kit.tcl
read_kit_libraries SS
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# New buffers join the supply nets
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Reports
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
sta::with_output_to_variable area {
  report_design_area
}
set report [open $reports/place.txt w]
puts $report [string trim $area]
close $report
report_worst_slack -max -digits 1 >> $reports/place.txt
report_tns -digits 1 >> $reports/place.txt
report_worst_slack -min -digits 1 >> $reports/place.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/place.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/place_paths.txt

# Worst paths by start, end, logic levels and delay
# One line for each pair of registers (bits folded together), worst first.
set summary [open $reports/place_worst.txt w]
set seen {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key [regsub -all {\[[0-9]+\]|/[A-Za-z_]+$} "$start $end" {}]
  if {[dict exists $seen $key]} {
    continue
  }
  dict set seen $key 1
  set points [get_property $path points]
  set levels [expr {[string match */* $start] ? -1 : 0}]
  foreach point $points {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr levels
    }
  }
  puts $summary [format "%8.1f ps  %3d levels  %8.1f ps  %s -> %s" [get_property $path slack] $levels \
    [get_property [lindex $points end] arrival] $start $end]
  if {[dict size $seen] == 40} {
    break
  }
}
close $summary

# Cell counts
set block [ord::get_db_block]
set counts [dict create cells 0 slvt 0 buffers 0 ties 0 taps 0 flops 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  dict incr counts cells
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[string match BUF* $name]} { dict incr counts buffers }
  if {[string match TIE* $name]} { dict incr counts ties }
  if {[string match TAPCELL* $name]} { dict incr counts taps }
  if {[string match SDF* $name]} { dict incr counts flops }
}
set counts_file [open $reports/place_cells.txt w]
dict for {key value} $counts {
  puts $counts_file "$key $value"
}
close $counts_file

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
