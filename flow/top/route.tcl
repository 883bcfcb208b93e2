# kaolin_smu routing: global route, repair, antennas and the trunk routed alone
source flow/top/views.tcl
source flow/top/spine.tcl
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

# Routing layers
# The global router applies the clock range only to clock nets that reach
# no register's clock pin, which are the trunk nets, so the leaves route on
# the signal layers.
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# Layer adjustment
# The clock layers are held back less than the rest, because every net of
# the trunk and the hub's tree, down to each delay chain, climbs to them.
# With 25% off M6 and M7 the global router was still in its overflow passes
# after 40 of them (run top-12); with 10% off it ended without overflow.
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(CLOCK_LAYERS) $::env(CLOCK_ADJUSTMENT)

# Stranded repeaters
# Legalization can push the repeaters of a wire that the placer drew straight
# across a bank to the channel above it and the margin below, and the wire
# between them must then cross the bank on M7, the only layer free over it.
# Three such wires in the strap columns stopped the global router in run
# top-12. A repeater beside a bank whose input crosses that bank is moved to
# the spine's edge at the height of its loads, so its wires run along the
# channel and the spine instead.
set banks {}
set spine_x0 {}
set spine_x1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      lappend spine_x0 [[$inst getBBox] xMax]
    } else {
      lappend spine_x1 [[$inst getBBox] xMin]
    }
  }
}
set spine_x0 [tcl::mathfunc::max {*}$spine_x0]
set spine_x1 [tcl::mathfunc::min {*}$spine_x1]

# pin places of a net, as {x y} pairs
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  return $points
}

proc crosses_bank {points banks} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  foreach box $banks {
    if {[tcl::mathfunc::min {*}$ys] < [$box yMin] && [tcl::mathfunc::max {*}$ys] > [$box yMax] &&
        [tcl::mathfunc::min {*}$xs] < [$box xMax] && [tcl::mathfunc::max {*}$xs] > [$box xMin]} {
      return 1
    }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$x >= $spine_x0 && $x <= $spine_x1} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input getSigType] ne "SIGNAL" ||
      ![crosses_bank [net_points $input] $banks]} {
    continue
  }
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [lindex [$iterm getAvgXY] 2] : [continue]}}]
  set edge [expr {$x < $spine_x0 ? $spine_x0 : $spine_x1 - [[$inst getMaster] getWidth]}]
  $inst setLocation $edge [expr {round([tcl::mathop::+ {*}$loads] / double([llength $loads]))}]
  incr moved
}
puts "route: $moved stranded repeaters moved to the spine"
legalize_in_spine
check_placement -verbose

# Keep-outs along the banks' edges
# The bank's abstract obstructs M1 to M6 up to its outline. A via on the
# first track outside an edge reaches across the edge's spacing with its
# enclosure on the neighbouring layer: a VIA23 on the M3 track 27 nm east of
# u_bank4 put its M2 enclosure 13 nm from the obstruction (M2 spacing 18 nm),
# and the router left that marker through the route stage and both ECO
# rounds of top-22. Each layer's tracks that run along an edge within
# EDGE_REACH of it are blocked there: a via's widest enclosure on the layers
# beside it (27 nm on M5 for VIA56) and those layers' spacing (32 nm on M6)
# stay under 60 nm. Bank pins are reached along M4 from outside, which the
# blocked tracks do not cross.
set edge_reach [expr {round(0.060 * [$block getDbUnitsPerMicron])}]
set edge_layers {M2 M3 M4 M5 M6}
set keepouts 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach name $edge_layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set half [expr {[$layer getWidth] / 2}]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
      # tracks beside the west and east edges
      foreach x [$grid getGridX] {
        if {$x < [$box xMin] && $x > [$box xMin] - $edge_reach} {
          odb::dbObstruction_create $block $layer [expr {$x - $half}] [$box yMin] [$box xMin] [$box yMax]
          incr keepouts
        } elseif {$x > [$box xMax] && $x < [$box xMax] + $edge_reach} {
          odb::dbObstruction_create $block $layer [$box xMax] [$box yMin] [expr {$x + $half}] [$box yMax]
          incr keepouts
        }
      }
    } else {
      # tracks beside the south and north edges
      foreach y [$grid getGridY] {
        if {$y < [$box yMin] && $y > [$box yMin] - $edge_reach} {
          odb::dbObstruction_create $block $layer [$box xMin] [expr {$y - $half}] [$box xMax] [$box yMin]
          incr keepouts
        } elseif {$y > [$box yMax] && $y < [$box yMax] + $edge_reach} {
          odb::dbObstruction_create $block $layer [$box xMin] [$box yMax] [$box xMax] [expr {$y + $half}]
          incr keepouts
        }
      }
    }
  }
}
puts "route: $keepouts track keep-outs along the banks' edges"

# Global route
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_global.txt
report_tns -digits 1 >> $reports/route_global.txt
report_hold $reports/route_global.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/route_global.txt
write_worst_paths $reports/route_global_worst.txt

# Repair on global-route parasitics
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
repair_hold_fresh $::env(HOLD_MARGIN)
legalize_in_spine
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/route_repair.txt
report_tns -digits 1 >> $reports/route_repair.txt
report_hold $reports/route_repair.txt
write_worst_paths $reports/route_repair_worst.txt

# Antennas
# ASAP7's technology LEF has no antenna rules, so the check is expected to
# find nothing, and the repair runs only if it does.
if {[check_antennas -report_file $reports/route_antennas_global.txt]} {
  repair_antennas
  check_placement -verbose
}

# Trunk first
# The router has no layer bound for one net. With every net at once it took
# the row trunks to the bank pins along M4 under the crossbar's M6 tracks
# (156 of the 264 trunk wires and vias off M6 and M7 in top-18). The trunk
# nets are routed alone first, along their guides on the clock layers, and
# the other nets then route around them, as in the bank.
# The trunk nets carry one of the tree stage's two trunk rules.
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {![$net isSpecial] && ($rule eq "NULL" || ![string match clock_trunk* [$rule getName]])} {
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
