# kaolin_smu ECO: slew drivers sized to their extracted loads, and the router's leftover markers routed again with the wires around them
source flow/top/views.tcl
source flow/top/corners.tcl
source flow/top/tree_figures.tcl
source flow/common/reports.tcl
source flow/common/hold.tcl
read_top_repair_corners
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
# The extraction comes before the SDC: at_mean_arrival picks the port
# budgets' reference register from the latencies that the session has when
# the SDC is read. Read before the extraction it took a register 8 ps later
# than the sign-off's at aged SS on top-23, and repair read a port path at
# +8.7 ps that the sign-off put at +0.7 ps and flat timing at -0.9 ps.
read_spef -corner slow $::env(SPEF_FILE)
read_spef -corner fast $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
source $rc_script
set_wire_rc -clock -layer $::env(TRUNK_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD_DIR)/reports
set report_prefix eco_slew
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(CLOCK_LAYERS) $::env(CLOCK_ADJUSTMENT)

read_spef -corner slow $::env(SPEF_FILE)
read_spef -corner fast $::env(SPEF_FILE)
sta::with_output_to_variable violators {
  report_check_types -max_slew -violators -digits 1
}
set report [open $reports/${report_prefix}_before.txt w]
puts $report $violators
close $report

remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set moved {}
global_route -start_incremental

# Slew drivers
# The ECO rounds raise a driver one step a round, and their repair_design
# places new repeaters on estimated wires. After the second round of top-17 a
# BUFx2 that repair_design had put in the channel drove 88 um of M3 down the
# west strip to the south margin (233 ps). Each driver here takes the
# weakest stronger cell of its type and Vt whose extracted loads stay under
# SLEW_TARGET, or else the strongest. The strip has no rows, so a repeater
# put midway was legalized back into the channel (162 ps left, and 16 ps of
# setup lost).
proc worst_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

# Cells of the same type and Vt, weakest first, stronger or weaker than NAME
proc drive_steps {name direction} {
  if {![regexp {^(.*x)([0-9]+)f?(_ASAP7_75t_[A-Z]+)$} $name -> family strength flavour]} {
    return {}
  }
  set steps {}
  foreach cell [get_lib_cells -quiet */${family}*${flavour}] {
    if {[regexp "^[string map {. \\.} $family](\[0-9\]+)f?$flavour\$" [get_name $cell] -> other] &&
        ($direction eq "up" ? $other > $strength : $other < $strength) && ![get_property $cell dont_use]} {
      lappend steps [list $other [get_name $cell]]
    }
  }
  return [lmap entry [lsort -integer -index 0 [lsort -unique $steps]] {lindex $entry 1}]
}

# A bank's output can't be resized. In top-20 two of u_bank7's config read
# outputs still drove 125 to 129 ps after every round, since the placer had
# put their first loads far from the pin. A bank output over the limit gets
# a buffer beside its pin, across the bank's halo, which drives the net's
# loads, so the bank drives only the short stub to it.
set bank_buffers 0
proc buffer_bank_output {iterm net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bank [[$iterm getInst] getBBox]
  set master [[ord::get_db] findMaster $::env(PIN_BUFFER)]
  set gap [expr {int(($::env(BANK_HALO) + 0.3) * $dbu)}]
  lassign [$iterm getAvgXY] found x y
  # the nearest edge of the bank
  set edges [list [list [expr {$x - [$bank xMin]}] west] [list [expr {[$bank xMax] - $x}] east] \
    [list [expr {$y - [$bank yMin]}] south] [list [expr {[$bank yMax] - $y}] north]]
  switch [lindex [lsort -integer -index 0 $edges] 0 1] {
    west {set x [expr {[$bank xMin] - $gap - [$master getWidth]}]}
    east {set x [expr {[$bank xMax] + $gap}]}
    south {set y [expr {[$bank yMin] - $gap - [$master getHeight]}]}
    north {set y [expr {[$bank yMax] + $gap}]}
  }
  set name slew_bank_$::bank_buffers
  insert_buffer -buffer_cell $::env(PIN_BUFFER) -net [get_nets [$net getName]] -buffer_name $name \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr ::bank_buffers
  puts [format "eco: %s beside %s/%s" $name [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# A net that its strongest driver still leaves over the target is too long
# for one stage. In top-21 a BUFx24 drove 100 um from the channel below
# u_bank4 up the spine to 130 ps. Such a net gets a repeater at the corner
# of the L from its driver to its farthest load, on the side that lies
# outside the banks, where rows are.
set corner_repeaters 0
proc inside_bank {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc corner_repeater {driver net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$driver findITerm Y] getAvgXY] found x0 y0
  set farthest -1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isInputSignal] && abs($x - $x0) + abs($y - $y0) > $farthest} {
      set farthest [expr {abs($x - $x0) + abs($y - $y0)}]
      set x1 $x
      set y1 $y
    }
  }
  set corner ""
  foreach {x y} [list $x1 $y0 $x0 $y1] {
    if {![inside_bank $x $y]} {
      set corner [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      break
    }
  }
  if {$corner eq "" || $farthest < 20 * $dbu} {
    puts "eco: [$net getName] left over the target, no corner outside the banks"
    return
  }
  set name slew_corner_$::corner_repeaters
  insert_buffer -buffer_cell $::env(PIN_BUFFER) -net [get_nets [$net getName]] -buffer_name $name -location $corner
  incr ::corner_repeaters
  puts [format "eco: %s at (%.1f %.1f) um on %s, %.1f um to the farthest load" $name {*}$corner [$net getName] [expr {$farthest / double($dbu)}]]
}

set sized {}
foreach {match pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
  set bterm [$block findBTerm $pin_name]
  set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]}]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set key [expr {[[$inst getMaster] isBlock] ? "[$inst getName]/[[$iterm getMTerm] getName]" : [$inst getName]}]
    if {![$iterm isOutputSignal] || [dict exists $sized $key] || [string match clkbuf_trunk_* [$inst getName]]} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      buffer_bank_output $iterm $net
      dict set sized $key $::env(PIN_BUFFER)
      continue
    }
    set before [worst_load_slew $net]
    set original [[$inst getMaster] getName]
    foreach stronger [drive_steps $original up] {
      $inst swapMaster [$db findMaster $stronger]
      if {[worst_load_slew $net] < $::env(SLEW_TARGET)} {
        break
      }
    }
    if {[[$inst getMaster] getName] ne $original} {
      dict set sized [$inst getName] [[$inst getMaster] getName]
      puts [format "eco: %s %s to %s, %.1f to %.1f ps" [$inst getName] $original [[$inst getMaster] getName] $before [worst_load_slew $net]]
    }
    if {[worst_load_slew $net] > $::env(SLEW_TARGET)} {
      corner_repeater $inst $net
    }
  }
}
puts "eco: [dict size $sized] slew drivers sized, $bank_buffers of them bank outputs given a buffer, $corner_repeaters corner repeaters"

# Router markers
# The markers of top-17 were shorts of one bank output into u_bank2's
# obstruction. Its pin's M4 exit was taken by a neighbour's M4 jog, so the
# router left the pin upward through the bank's edge. The ECO rounds took up
# only nets with a pin near a marker, and that neighbour has none. Here every
# net with a wire within 1 um of a marker is routed again, but the trunk,
# which steps off its layers when routed with the other nets.
#
# A marker against a bank's obstruction is a wire or via pad that the router
# set too near the bank's edge and kept there through every later session
# (top-22: M2 at 13 nm where 18 are needed; top-23: an M6 via pad at 71 nm
# from the obstruction, where its width asks for 72). For this stage's
# route, such a marker's layer is blocked over the marker and 0.2 um
# around it, so the net routed again takes another track or via place.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {1 * $dbu}]
set bank_reach [expr {round(0.2 * $dbu)}]
set marker_boxes {}
set bank_blockages {}
if {[file exists $::env(DRC_FILE)]} {
  set file [open $::env(DRC_FILE)]
  set sources ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer_name]} {
      lappend marker_boxes [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
        [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
      if {[regexp {inst:u_bank[0-7]\M} $sources]} {
        set layer [[ord::get_db_tech] findLayer $layer_name]
        if {$layer eq "NULL"} {
          error "eco_slew: marker on unknown layer $layer_name"
        }
        lappend bank_blockages [odb::dbObstruction_create $block $layer \
          [expr {round($x0 * $dbu) - $bank_reach}] [expr {round($y0 * $dbu) - $bank_reach}] \
          [expr {round($x1 * $dbu) + $bank_reach}] [expr {round($y1 * $dbu) + $bank_reach}]]
        puts "eco: marker at a bank's edge ($sources) on $layer_name at ($x0, $y0): blocked for this route"
      }
      set sources ""
    }
  }
  close $file
}
set marker_nets {}
if {[llength $marker_boxes] > 0} {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    set rule [$net getNonDefaultRule]
    if {$wire eq "NULL" || [$net isSpecial] || ($rule ne "NULL" && [string match clock_trunk* [$rule getName]])} {
      continue
    }
    set path_iterator [odb::dbWirePathItr]
    $path_iterator begin $wire
    while {![dict exists $marker_nets [$net getName]] && [$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        foreach marker $marker_boxes {
          lassign $marker x0 y0 x1 y1
          if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
            dict set marker_nets [$net getName] $net
          }
        }
      }
    }
  }
}
dict for {name net} $marker_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $marker_boxes] markers, [dict size $marker_nets] nets with wires near them to route again"

# Placement, wires and route
# Fill and the final views follow in flow/top/finish.tcl, after the trunk
# check.
source flow/bank/eco_route.tcl

# The markers' blockages stay in the database as routing blockages, as the
# route stage's keep-outs do; the GDS carries neither. The final database is
# not written again after the extraction, which drops the wires' patches: a
# second write in top-23 lost 18,625 M2 minimum-area patches.
puts "eco: [llength $bank_blockages] marker blockages left in the database"
