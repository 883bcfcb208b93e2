# smu_bank clock tree: trunk on M5 and M6, early macro taps, then timing repair at both corners
source flow/common/kit.tcl
source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/common/hold.tcl
read_repair_corners
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $rc_script

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports

# Tree settings
# The platform estimates clock wires at 51 ohm/um, while the trunk runs on
# M5 at 19, so the tree is built with M5's resistance.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)

# Macro clock gates
# The builder would balance each macro's gate as a flop and clock the macro
# a gate and a buffer late. The gates are taken off the tree here and hung
# on an earlier tap once it is built.
set macro_gates {}
foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"] {
  set macro_pin [sta::sta_to_db_pin $pin]
  set net [$macro_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      [$gate findITerm CLK] disconnect
      lappend macro_gates $gate $macro_pin
    }
  }
}

puts "cts: [expr {[llength $macro_gates] / 2}] macro clock gates taken off the tree"

# Clock tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels -repair_clock_nets
report_cts -out_file $reports/cts_builder.txt

# Clock pin buffer
# The builder's root buffers stand about 40 um from the clock pin, and the
# port's own driver then gave 60 ps of slew at aged SS. One buffer at the
# pin drives them.
set clock_port [$block findBTerm clk_core]
set port_box [$clock_port getBBox]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net [get_nets clk_core] \
  -buffer_name clock_port_buffer -net_name clock_port_net \
  -location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]

# Post-tree constraints
# Port budgets now count from the mean arrival at the registers. The clocks
# are propagated before the first estimate, because parasitics estimated on
# ideal clocks stop the next estimate (EST-0104) once the SDC is read again.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
# Trunk nets
# The trunk runs from the clock pin through the tree buffers to the last
# buffer level. Dummy loads are buffers with no output net and end no level.
proc trunk_nets {root_net} {
  set trunk {}
  set level [list $root_net]
  while {[llength $level]} {
    set next_level {}
    foreach net $level {
      set buffers {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
            [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend buffers $inst
        }
      }
      if {[llength $buffers]} {
        lappend trunk $net
        foreach inst $buffers {
          lappend next_level [[$inst findITerm Y] getNet]
        }
      }
    }
    set level $next_level
  }
  return $trunk
}
set root_net [[$block findBTerm clk_core] getNet]

# Macro taps
# Each macro gate goes back on a trunk buffer near it, chosen so that its
# macro pin is clocked MACRO_OFFSET ahead of the flops' mean, and a strong
# buffer after the gate drives the macro's 25 fF clock pin. The builder
# removes buffers that it finds on clock nets, so these come after it. Only
# the trunk is tapped, so no other gate's enable reaches a macro clock.
# Arrivals are the late ones at SS, and the choice is made three times because
# the delay from tap to macro pin depends on the tap.
proc pin_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc distance {inst_a inst_b} {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr {(abs($xa - $xb) + abs($ya - $yb)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set taps {}
foreach net [trunk_nets $root_net] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend taps $iterm
    }
  }
}
foreach {gate macro_pin} $macro_gates {
  set nearest [lindex [lsort -real -index 0 [lmap tap $taps {list [distance $gate [$tap getInst]] $tap}]] 0 1]
  [$gate findITerm CLK] connect [$nearest getNet]
}
estimate_parasitics -placement

# Tap buffers
# Hung straight on a trunk net up to 80 um away, the gates' clock pins saw
# up to 85 ps of slew at aged SS. Each gate gets a buffer that drives the
# branch. Standing at its tap, the buffer left 50 to 80 um of leaf wire on
# the lower layers to the gate (77 ps of slew at aged SS), so it stands
# halfway between the tap and the gate, which splits the wire in two. The
# ECO did that move in bank-11 and rerouted 5 trunk nets among the routed
# wires, 40 of its 43 trunk wires off M5 and M6; here the trunk route takes
# the buffer where it stays.
proc place_between {inst driver gate} {
  lassign [$driver getLocation] x0 y0
  lassign [$gate getLocation] x1 y1
  $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $inst setPlacementStatus PLACED
}

set tap_buffers {}
foreach {gate macro_pin} $macro_gates {
  set name [string map {u_icg u_tap_buffer} [$gate getName]]
  insert_buffer -buffer_cell $::env(MACRO_TAP_BUFFER) -load_pins [get_pins [$gate getName]/CLK] \
    -buffer_name $name -net_name [string map {u_icg tap_clk} [$gate getName]]
  foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap_buffer [$iterm getInst]
    }
  }
  foreach iterm [[[$tap_buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  place_between $tap_buffer $driver $gate
  dict set tap_buffers $gate $tap_buffer
}
estimate_parasitics -placement
foreach {gate macro_pin} $macro_gates {
  lassign [$macro_pin getAvgXY] found x y
  insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -net [get_nets [[$macro_pin getNet] getName]] \
    -buffer_name [string map {u_icg u_clock_buffer} [$gate getName]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
estimate_parasitics -placement

set wanted [expr {[mean [lmap pin [flop_clock_pins] {get_property $pin arrival_max_rise}]] - $::env(MACRO_OFFSET)}]
foreach pass {1 2 3} {
  set choices {}
  foreach {gate macro_pin} $macro_gates {
    set tap_buffer [dict get $tap_buffers $gate]
    set gate_clock [$tap_buffer findITerm A]
    set tap_output {}
    foreach iterm [[$gate_clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap_output $iterm
      }
    }
    set tap_delay [expr {[pin_arrival $macro_pin] - [pin_arrival $tap_output]}]
    set best {}
    set best_error {}
    foreach tap $taps {
      if {[distance $gate [$tap getInst]] > $::env(MACRO_TAP_RADIUS) && $tap ne $tap_output} {
        continue
      }
      set error [expr {abs([pin_arrival $tap] + $tap_delay - $wanted)}]
      if {$best eq "" || $error < $best_error} {
        set best $tap
        set best_error $error
      }
    }
    lappend choices $gate $best
  }
  foreach {gate tap} $choices {
    set gate_clock [[dict get $tap_buffers $gate] findITerm A]
    $gate_clock disconnect
    $gate_clock connect [$tap getNet]
    place_between [$gate_clock getInst] [$tap getInst] $gate
  }
  estimate_parasitics -placement
}

set tap_report [open $reports/cts_taps.txt w]
foreach {gate macro_pin} $macro_gates {
  set tap_net [[[dict get $tap_buffers $gate] findITerm A] getNet]
  puts $tap_report [format "%s on %s, macro pin at %.1f ps for %.1f ps wanted" [$gate getName] \
    [$tap_net getName] [pin_arrival $macro_pin] $wanted]
}
close $tap_report

# Trunk rule
# The trunk nets get double spacing, and the route stage keeps them on M5
# and M6. Double width is left out because M5 and M6 allow rectangles only,
# and the wide wires left 255 RECTONLY markers at their vias after routing.
create_ndr -name clock_trunk -spacing {M5:M6 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk [trunk_nets $root_net]
foreach net $trunk {
  $net setNonDefaultRule $trunk_rule
}
puts "cts: [llength $trunk] trunk nets"

# Tree figures before repair
write_clock_figures $reports/cts_tree.txt
report_worst_slack -max -digits 1 > $reports/cts_before_repair.txt
report_tns -digits 1 >> $reports/cts_before_repair.txt
report_hold $reports/cts_before_repair.txt

# Timing repair
# The hold buffers added below can push the scan enable tree past the
# slew limit, so the electrical repair runs again afterwards.
# SLVT is allowed from here on and counted in the reports. Hold gets a
# margin because hold inside a block read 4 to 6 ps worse in flat timing.
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_hold_fresh $::env(HOLD_MARGIN)
repair_design

# Legal placement
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
write_clock_figures $reports/cts_tree.txt
sta::with_output_to_variable area {
  report_design_area
}
set report [open $reports/cts.txt w]
puts $report [string trim $area]
close $report
report_worst_slack -max -digits 1 >> $reports/cts.txt
report_tns -digits 1 >> $reports/cts.txt
report_hold $reports/cts.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/cts.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/cts_paths.txt
write_cell_counts $reports/cts_cells.txt

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
