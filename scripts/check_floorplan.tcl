# Floorplan and scan targets of the bank, held against a placed database and the flow's settings
# Usage: CHECK_DB=... BUILD_DIR=... (and the flow's settings) openroad -exit scripts/check_floorplan.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Targets
set target_utilization 0.53
set utilization_tolerance 0.01
# The outline fixed at RTL freeze (the sign-off die of run bank-8), in um
set frozen_die {125.874 84.510}
set frozen_core {1.080 1.080 124.794 83.430}
set least_row_width 14.0
set least_channel 14.0
set most_flops_a_chain 450
set top_layer M6
set pair_orientations {MY R0 MY R0}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Utilization
# The starting figure is the synthesized cell and macro area over the core.
if {abs($::env(CORE_UTILIZATION) - $target_utilization) > 1e-6} {
  lappend failures "utilization: the flow starts at $::env(CORE_UTILIZATION), not $target_utilization"
}
set summary [open $::env(BUILD_DIR)/reports/synth_summary.txt]
regexp {area_um2 ([0-9.]+)} [read $summary] -> synth_area
close $summary
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set start [expr {$synth_area / ($core_width * $core_height)}]
if {abs($start - $target_utilization) > $utilization_tolerance} {
  lappend failures [format "utilization: %.1f%% at the start, %.0f%% planned" [expr {100 * $start}] [expr {100 * $target_utilization}]]
}

# Outline
# The die and the core must be the frozen ones to the database unit.
set die [$block getDieArea]
set built_die [list [um [$die dx]] [um [$die dy]]]
if {[$die xMin] != 0 || [$die yMin] != 0 || [lmap v $built_die {expr {round($v * $dbu)}}] ne [lmap v $frozen_die {expr {round($v * $dbu)}}]} {
  lappend failures [format "outline: the die is %.3f x %.3f um at (%.3f, %.3f), the frozen outline %.3f x %.3f um" \
    {*}$built_die [um [$die xMin]] [um [$die yMin]] {*}$frozen_die]
}
set built_core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
if {[lmap v $built_core {expr {round($v * $dbu)}}] ne [lmap v $frozen_core {expr {round($v * $dbu)}}]} {
  lappend failures [format "outline: the core is (%.3f, %.3f) to (%.3f, %.3f) um, the frozen core (%.3f, %.3f) to (%.3f, %.3f)" \
    {*}$built_core {*}$frozen_core]
}

# Macros in mirrored pairs
# Each macro row holds MY, R0, MY, R0 from west to east, each pair with a
# channel between its pin edges and the pairs back to back.
set macros {}
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
}
if {[dict size $rows] != 2} {
  lappend failures "macros: [dict size $rows] macro rows, 2 planned"
}
dict for {y row} $rows {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
  set orientations [lmap inst $row {$inst getOrient}]
  if {$orientations ne $pair_orientations} {
    lappend failures "macros: the row at [um $y] um reads $orientations, not $pair_orientations"
    continue
  }
  foreach {west east} $row {
    set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel < $least_channel} {
      lappend failures [format "macros: %.2f um between %s and %s" $channel [$west getName] [$east getName]]
    }
  }
  foreach inst $row {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend failures "keep-out: [$inst getName] has no halo"
    }
  }
}

# Rows and blockages
# A row beside a macro gets taps only if it is at least 14 um long, so no
# shorter row may remain, and none may enter a macro's halo.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $least_row_width} {
    lappend failures [format "keep-out: row %s is %.2f um long" [$row getName] [um [$box dx]]]
  }
  foreach inst $macros {
    if {[$inst getHalo] eq "NULL"} {
      continue
    }
    set body [$inst getBBox]
    set halo [$inst getHalo]
    if {[$box xMin] < [$body xMax] + [$halo xMax] && [$box xMax] > [$body xMin] - [$halo xMin] &&
        [$box yMin] < [$body yMax] + [$halo yMax] && [$box yMax] > [$body yMin] - [$halo yMin]} {
      lappend failures "keep-out: row [$row getName] enters the halo of [$inst getName]"
    }
  }
}

# Pin sides and order
# Every signal pin is on the west edge, and from north to south the groups
# of each port come as request, response, queue credit, response credit,
# with port 0 first.
set die [$block getDieArea]
set pin_y {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes [$bterm getBBox]
  if {[$boxes xMin] != [$die xMin]} {
    lappend failures "pins: $name is not on the west edge"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[[$shape getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        lappend failures "layers: pin $name is on $layer"
      }
    }
  }
  dict set pin_y $name [$boxes yMin]
}
set sequence {}
foreach port {0 1 2 3} {
  lappend sequence "req${port}_(valid|index|prog|opa|opb|tag)" "rsp${port}_(valid|data|tag)" "req${port}_deq" "rsp${port}_credit"
}
set previous_low ""
foreach group $sequence {
  set ys {}
  dict for {name y} $pin_y {
    if {[regexp "^${group}(\\\[\[0-9\]+\\\])?\$" $name]} {
      lappend ys $y
    }
  }
  if {![llength $ys]} {
    lappend failures "pins: no pin matches $group"
    continue
  }
  set high [tcl::mathfunc::max {*}$ys]
  if {$previous_low ne "" && $high >= $previous_low} {
    lappend failures "pins: $group is not south of the group before it"
  }
  set previous_low [tcl::mathfunc::min {*}$ys]
}

# Scan plan
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] || [string match DFF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set chains $::env(SCAN_CHAINS)
set scan_ports [llength [lsearch -all -glob [dict keys $pin_y] {scan_in\[*}]]
if {$scan_ports != $chains} {
  lappend failures "scan: $scan_ports scan_in pins for $chains chains"
}
if {double($flops) / $chains > $most_flops_a_chain} {
  lappend failures [format "scan: %d flops in %d chains is %.0f a chain, over %d" $flops $chains \
    [expr {double($flops) / $chains}] $most_flops_a_chain]
}

# Routing layers
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend failures "layers: the flow routes up to $::env(MAX_ROUTING_LAYER), not $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getRoutingLevel] > $top_level} {
    lappend failures "layers: tracks on [[$grid getTechLayer] getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend failures "layers: [$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}

# Verdict
foreach failure [lsort -unique $failures] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "check_floorplan: [llength [lsort -unique $failures]] targets missed on $::env(CHECK_DB)"
}
puts [format "check_floorplan passed: %.1f%% at the start, die %.3f x %.3f um, core %.3f x %.3f um, %d flops in %d chains" \
  [expr {100 * $start}] {*}$built_die $core_width $core_height $flops $chains]
