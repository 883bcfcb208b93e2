# kaolin_smu ECO round on the routed database: the router's leftover markers, slew, setup and hold on extracted parasitics, then an incremental route
source flow/top/views.tcl
source flow/top/corners.tcl
source flow/top/tree_figures.tcl
source flow/common/reports.tcl
source flow/common/hold.tcl
set slow_hold [expr {[info exists ::env(ECO_HOLD_CORNER)] && $::env(ECO_HOLD_CORNER) eq "slow"}]
if {$slow_hold} {
  read_top_slow_corners
} else {
  read_top_repair_corners
}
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

# Setup margin at the bank inputs
# The bank's Liberty view gives each input one setup figure, taken at an
# ideal transition on the pin, while the top drives the pins at 20 to 90 ps
# and the bank's first cell is slower for it. On the release 1.0 layout,
# flat timing read every one of the 3,304 bank input endpoints but one 5 to
# 23 ps below the sign-off's figure on the view (mean 13.7 ps; top-24 then
# missed flat setup by 2.4 ps at scan_in[7] into u_bank0, read +7.0 ps here).
# The ECO rounds therefore add BANK_INPUT_MARGIN to the setup uncertainty at
# each bank's clock pin, which is the clock pin of every check at its
# inputs. A pin's uncertainty replaces the clock's, setup and hold (a
# scratch session on the release layout read a bank input's hold 8 ps better
# with a setup figure alone on the pin), so both are set there, the setup
# one the clock's plus the margin. Sign-off and the hand-off constraints
# carry no such margin.
set sdc_text [read [set sdc_file [open $::env(SDC_FILE)]]]
close $sdc_file
foreach check {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$check (\[0-9.\]+) \\\[get_clocks clk_core\\\]\$" $sdc_text -> uncertainty($check)]} {
    error "eco: no $check uncertainty of clk_core found in $::env(SDC_FILE)"
  }
}
set bank_clock_pins [get_pins u_bank*/clk_core]
if {[llength $bank_clock_pins] != 8} {
  error "eco: [llength $bank_clock_pins] bank clock pins found, not 8"
}
set_clock_uncertainty -setup [expr {$uncertainty(setup) + $::env(BANK_INPUT_MARGIN)}] $bank_clock_pins
set_clock_uncertainty -hold $uncertainty(hold) $bank_clock_pins
puts "eco: uncertainty at the 8 bank clock pins [expr {$uncertainty(setup) + $::env(BANK_INPUT_MARGIN)}] ps setup, $uncertainty(hold) ps hold"
source $rc_script
set_wire_rc -clock -layer $::env(TRUNK_LAYER)

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-M5 $::env(ROUTE_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(CLOCK_LAYERS) $::env(CLOCK_ADJUSTMENT)

# Extracted parasitics of the routed top
set round $::env(ECO_ROUND)
read_spef -corner slow $::env(SPEF_FILE)
read_spef -corner fast $::env(SPEF_FILE)
report_worst_slack -max -digits 1 > $reports/eco${round}_before.txt
report_tns -digits 1 >> $reports/eco${round}_before.txt
report_hold $reports/eco${round}_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $reports/eco${round}_before.txt

if {$round > 1} {
  remove_fillers
}

# Cells before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Router markers
# The route stage can end with a few shorts where a wire to a bank pin runs
# into the bank's obstruction (run top-14: 12 shorts at the west column's pin
# edge). The wires of every net that a marker names, and of every net on a
# standard cell within 3 um of a marker, are taken up and routed again.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {3 * $dbu}]
set marker_nets {}
set marker_boxes {}
if {[file exists $::env(DRC_FILE)]} {
  set file [open $::env(DRC_FILE)]
  while {[gets $file line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL"} {
        dict set marker_nets [$net getName] $net
      }
    }
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend marker_boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
  }
  close $file
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach marker $marker_boxes {
    lassign $marker x0 y0 x1 y1
    if {[$box xMax] < $x0 - $reach || [$box xMin] > $x1 + $reach || [$box yMax] < $y0 - $reach || [$box yMin] > $y1 + $reach} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set marker_nets [$net getName] $net
      }
    }
  }
}

# The trunk stays as the route stage left it, since routed with the other
# nets it steps off its layers. A marker on a trunk net is left to the
# neighbours' new wires.
set trunk_kept 0
dict for {name net} $marker_nets {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match clock_trunk* [$rule getName]]} {
    dict unset marker_nets $name
    incr trunk_kept
  }
}
dict for {name net} $marker_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $marker_boxes] markers, [dict size $marker_nets] nets near them to route again, $trunk_kept trunk nets kept"

# Slew drivers
# A net over the slew limit on extracted wires keeps its wires when only its
# driver changes, so the driver of each such data net first takes the next
# drive strength of its own type and Vt. Clock nets are the tree's.
sta::with_output_to_variable violators {
  report_check_types -max_slew -violators -digits 3
}
proc stronger_master {name} {
  if {![regexp {^(.*x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $name -> family strength fast flavour]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${family}*${fast}${flavour}] {
    if {[regexp "^[string map {. \\.} $family](\[0-9\]+)$fast$flavour\$" [get_name $cell] -> other] &&
        $other > $strength && ![get_property $cell dont_use] && ($best eq "" || $other < [lindex $best 0])} {
      set best [list $other [get_name $cell]]
    }
  }
  return [lindex $best 1]
}
set upsized {}
foreach {match pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
  set bterm [$block findBTerm $pin_name]
  set net [expr {$bterm ne "NULL" ? [$bterm getNet] : [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]}]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match */CLK $pin_name]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $upsized [$inst getName]] ||
        [string match clk* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set stronger [stronger_master [[$inst getMaster] getName]]
    if {$stronger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      dict set upsized [$inst getName] $stronger
    }
  }
}
puts "eco: [dict size $upsized] slew drivers up one step"

# Clock slew drivers
# The tree's buffers and clock gates drive its nets. Where a load of one of
# them sees more than CLOCK_SLEW_TARGET on the extracted wires, its driver
# takes the next drive strength, which the setup and hold repair below then
# see. After the route of top-16, 14 clock pins were over 60 ps at aged SS.
# The trunk's buffers are left alone: a resized cell's nets are routed again,
# and in top-16 the centre buffer's net came back with 88 um on M5 and
# 143 ps at the south buffer. So are the drivers of the hub's trunk nets
# (rule clock_trunk_hub): in run trunk-5 round one sized
# clkbuf_1_0_0_clk_core_regs up for 55.9 ps at its loads (buffer inputs,
# under the 60 ps limit), and its two nets, routed again alone after the
# signal route, came back with 125 shapes off M6 and M7, which trunk
# sessions in the routed design made worse (140).
set clock_upsized {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set output [$inst findITerm GCLK]
  } elseif {[string match BUF* $master] && [string match clkbuf* [$inst getName]] && ![string match clkbuf_trunk_* [$inst getName]]} {
    set output [$inst findITerm Y]
  } else {
    continue
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match clock_trunk* [$rule getName]]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  set stronger [stronger_master $master]
  if {$worst > $::env(CLOCK_SLEW_TARGET) && $stronger ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $stronger]
    dict set clock_upsized [$inst getName] $stronger
  }
}
puts "eco: [dict size $clock_upsized] clock drivers up one step: $clock_upsized"

# Repair
# Nets that the repair touches fall back to the wire load model until the
# next extraction. A slew margin here would take up most of the design
# (1,184 cells and 2,292 nets to route again on top-15's layout at 20%), so
# the repair has none, and the drivers above take the nets that the
# extraction finds over. Setup repair keeps every buffer, so that it undoes
# no slew repair, and hold is mended only where the ECO's own changes break
# it, since the route stage repaired it to its margin.
# A slow-corner round repairs hold on the aged derates of sign-off at SS,
# which the tree stage's estimates leave short on the routed hub (top-20:
# -17.5 ps at sign-off). Its fast corner is the slow one again. Its margin
# of 14 ps covers two readings of top-21's routed layout: the sign-off's
# extraction put its worst slow hold path 3.2 ps below this session (-2.2
# against +1.0 ps), and flat timing across the hierarchy read that path and
# a bank-to-hub crossing 11 ps below the sign-off (-13.3 and -10.5 ps).
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -verbose
if {$slow_hold} {
  repair_timing -hold -hold_margin 14 -verbose
  set report [open $reports/eco${round}_before.txt a]
  puts $report "round $round reads the slow corner's views under both corner names: its fast figures are the slow corner's"
  close $report
} else {
  # ECO_HOLD_MARGIN (ps, default none) lets a last round repair to a margin.
  repair_hold_fresh [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]
}

# Placement, wires and route
# The tail is the bank's; fill and the final views follow in
# flow/top/finish.tcl, after the trunk check.
set moved {}
set report_prefix eco$round
source flow/bank/eco_route.tcl
