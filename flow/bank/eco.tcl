# smu_bank ECO round on the routed database: slew, setup and hold repair on extracted parasitics, then an incremental route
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
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

# Extracted parasitics of the routed bank
set round $::env(ECO_ROUND)
read_spef -corner slow $::env(SPEF_FILE)
read_spef -corner fast $::env(SPEF_FILE)
report_worst_slack -max -digits 1 > $reports/eco${round}_before.txt
report_tns -digits 1 >> $reports/eco${round}_before.txt
report_hold $reports/eco${round}_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/eco${round}_before.txt

# A later round starts from the filled database of the round before.
if {$round > 1} {
  remove_fillers
}

# Cells before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Round one: port buffers
set moved {}
if {$round == 1} {
  # The clock tree stage places each macro gate's tap buffer halfway to its
  # gate, before the trunk is routed.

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
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    set box [$bterm getBBox]
    incr port_buffers
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  puts "eco: $port_buffers port buffers"
}

# Repair
# Only the nets that the repair touches lose their extracted parasitics, and
# they fall back to the wire load model, so the next extraction has the last
# word on them.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -verbose
# The route stage repaired hold to its margin already, so the ECO mends
# only what its own changes break, and adds few cells next to the flops.
repair_hold_fresh 0

# Placement, wires, route, fill and final views
set report_prefix eco$round
source flow/bank/eco_route.tcl
