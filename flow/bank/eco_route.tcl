# The end of every ECO stage at both levels: placement of the changed cells, their wires and the route
# Placement of new and resized cells
# Every other cell is locked, so that only the changed ones move.
# Cells that were locked before (taps, end caps) stay locked.
set changed $moved
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] >= 0} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $changed] new or resized cells"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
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
global_route -end_incremental -congestion_report_file $reports/${report_prefix}_congestion.rpt

# Tree rules
# The tree builder gives each gated root net a rule of double spacing
# (CTS_NDR_*). A router session that reads the routed database judges the
# vias at those nets' M1 pins against the rails by that spacing, and cannot
# mend them: on bank-10's clean route database, unchanged, it found 401
# such markers and kept all 401. The kit's rules hold there (the route stage
# left no marker and the sign-off deck passes), so the ECO routes those nets
# by the kit's rules. The trunk's own rule (clock_trunk) stays.
set tree_rules 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match CTS_NDR_* [$rule getName]]} {
    $net setNonDefaultRule NULL
    incr tree_rules
  }
}
puts "eco: $tree_rules nets routed without the tree builder's rule"

# Trunk first
# A changed trunk net, routed with the rest, stepped off its layers: bank-11's
# route stage left 3 trunk wires and vias off M5 and M6, and its ECO rounds,
# which move the macro gates' tap buffers on the trunk, left 47. As in the
# route stage, the changed trunk nets are routed alone first, the other
# changed nets' guides are cleared meanwhile, and a global route then gives
# them guides again around the trunk.
# At the top the hub's trunk nets carry a rule of their own
# (clock_trunk_hub), and a round that sizes a hub trunk buffer for the
# clock-pin slew changes them too: routed with the rest, two such nets left
# 121 shapes off M6 and M7 in run trunk-5.
proc is_trunk {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule ne "NULL" && [string match clock_trunk* [$rule getName]]}]
}
set trunk_touched {}
dict for {name net} $touched {
  if {[is_trunk $net]} {
    lappend trunk_touched $name
  }
}
puts "eco: [llength $trunk_touched] changed trunk nets routed first"
if {[llength $trunk_touched]} {
  dict for {name net} $touched {
    if {![is_trunk $net]} {
      $net clearGuides
    }
  }
  detailed_route -output_drc $reports/${report_prefix}_trunk_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  global_route -congestion_report_file $reports/${report_prefix}_congestion_trunk.rpt
}

# Detailed route
# The router can stop on a pin that has lost its access point to the wires
# of nets that the ECO left alone (DRT-1231). The wires of every net on that
# cell are then taken up, and the route runs again along their global guides.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/${report_prefix}_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 3 || ![regexp {Pin (\S+)/[^/ ]+ does not have access point} $route_log -> inst_name]} {
    error $message
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend nets [$net getName]
    }
  }
  puts "eco: route attempt $attempt stopped at $inst_name, its [llength $nets] nets to route again"
}
check_antennas -report_file $reports/${report_prefix}_antennas.txt

# Routed database
# Fill, extraction and reports follow in a session of their own
# (flow/bank/finish.tcl, flow/top/finish.tcl), after the trunk check and
# any trunk sessions on this database.
file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
