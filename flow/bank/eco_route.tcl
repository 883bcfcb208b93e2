# The end of every smu_bank ECO stage: placement of the changed cells, their wires, the route, fill and the final views
# Placement of new and resized cells
# Every other cell is locked, so that only the changed ones move.
set changed $moved
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] >= 0} {
    continue
  }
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
global_route -end_incremental -congestion_report_file $reports/${report_prefix}_congestion.rpt

# Detailed route
# The router can stop on a pin that has lost its access point to the wires
# of nets that the ECO left alone (DRT-1231). The wires of every net on that
# cell and on its neighbours are then taken up, and the route runs again
# along their global guides.
proc neighbour_nets {inst distance} {
  set box [$inst getBBox]
  set reach [expr {int($distance * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set nets {}
  foreach other [[ord::get_db_block] getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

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
  set nets [neighbour_nets $inst 2.0]
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: route attempt $attempt stopped at $inst_name, [dict size $nets] nearby nets to route again"
}
check_antennas -report_file $reports/${report_prefix}_antennas.txt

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
set report [open $reports/${report_prefix}.txt w]
puts $report [string trim $area]
close $report
report_worst_slack -max -digits 1 >> $reports/${report_prefix}.txt
report_tns -digits 1 >> $reports/${report_prefix}.txt
report_hold $reports/${report_prefix}.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/${report_prefix}.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1 > $reports/${report_prefix}_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $reports/${report_prefix}_paths.txt
write_clock_figures $reports/${report_prefix}_tree.txt
write_cell_counts $reports/${report_prefix}_cells.txt
