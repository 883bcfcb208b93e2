# kaolin_smu electrical repair and legal placement at aged SS, ideal clocks
source flow/top/views.tcl
source flow/top/spine.tcl
read_top_libraries SS
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Port buffers
# Each port gets its own buffer beside its pin, so that the wire from the
# west edge to the hub is driven and repaired like any other net.
buffer_ports -inputs -outputs

# buffer_ports leaves an input alone when synthesis already gave it a
# buffer, and global placement had put that buffer in the spine, so each
# pipeline pin still drove up to 80 um of wire (run top-17). Every pipeline
# pin without a cell beside it gets one more buffer there, which the strip's
# rows take.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^pipe[0-3]_} [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest {}
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend nearest [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  }
  if {[llength $nearest] && [tcl::mathfunc::min {*}$nearest] < $::env(PIN_BUFFER_DISTANCE) * $dbu} {
    continue
  }
  incr pin_buffers
  insert_buffer -buffer_cell $::env(PIN_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name pin_buffer_$pin_buffers -net_name pin_net_$pin_buffers \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
}
puts "place: $pin_buffers pin buffers"

# Slew, capacitance and fanout
# The long nets to the banks and across the channels get their repeaters here.
estimate_parasitics -placement
repair_design

# Legal placement
legalize_in_spine

# Second repair
# The strip beside the banks has no rows, and legalization moves repeaters by
# up to 45 um, so a few pipeline wires along the strip miss the limit after
# the first round. They are repaired again on the legal placement.
estimate_parasitics -placement
repair_design
legalize_in_spine
optimize_mirroring
check_placement -verbose

# Timing
estimate_parasitics -placement
set reports $::env(BUILD_DIR)/reports
report_worst_slack -max -digits 1 > $reports/place.txt
report_tns -digits 1 >> $reports/place.txt
report_worst_slack -min -digits 1 >> $reports/place.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/place.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $reports/place_paths.txt

# Worst paths by start, end, logic levels and delay, those from the scan
# ports apart from the rest
set scan_starts [get_ports scan_*]
set function_starts [concat [all_registers -clock_pins] [get_pins u_bank*/clk_core] \
  [get_ports -filter "direction == input" {pipe* psel penable pwrite paddr* pwdata* rst_n presetn}]]
set summary [open $reports/place_worst.txt w]
foreach kind {scan function} starts [list $scan_starts $function_starts] {
  foreach path [find_timing_paths -from $starts -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set points [get_property $path points]
    set levels 0
    foreach point $points {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr levels
      }
    }
    set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    puts $summary [format "%-8s %8.1f ps  %3d levels  %8.1f ps  %s -> %s" $kind [get_property $path slack] $levels \
      $delay [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $summary

# Cell counts
set block [ord::get_db_block]
set counts [dict create cells 0 slvt 0 buffers 0 inverters 0 ties 0 taps 0 flops 0 clock_gates 0 area_um2 0.0]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  dict incr counts cells
  dict set counts area_um2 [expr {[dict get $counts area_um2] + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[string match BUF* $name]} { dict incr counts buffers }
  if {[string match INV* $name]} { dict incr counts inverters }
  if {[string match TIE* $name]} { dict incr counts ties }
  if {[string match TAPCELL* $name]} { dict incr counts taps }
  if {[string match SDF* $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
}
set counts_file [open $reports/place_cells.txt w]
dict for {key value} $counts {
  puts $counts_file "$key $value"
}
close $counts_file

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
