# Floorplan targets of the top, held against a placed or routed database and the flow's settings
# Usage: CHECK_DB=... BANK_FLOORPLAN_REPORT=... (and the top flow's settings) openroad -exit scripts/check_top_floorplan.tcl

source flow/common/kit.tcl
read_kit_libraries SS
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Targets
set most_channel 12.0
set strip_target 10.0
set strip_tolerance 1.0
set least_spine 40.0
set site_width 0.054
set bank_utilization 53.0
set utilization_tolerance 1.0
set top_layer M7
set top_supply_layer M9
set pins_a_pipeline 132
set longest_pin_wire 10.0
set north_count 85
# The outlines fixed at RTL freeze, in um: the top's die (the floorplan of
# run top-13) and the bank's (the sign-off die of run bank-8)
set frozen_die {302.832 376.110}
set frozen_bank {125.874 84.510}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Settings
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  lappend failures "layers: the flow routes up to $::env(MAX_ROUTING_LAYER), not $top_layer"
}
if {$::env(CHANNEL_HEIGHT) > $most_channel} {
  lappend failures "channels: the flow asks for $::env(CHANNEL_HEIGHT) um, over $most_channel"
}

# Banks
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {^u_bank([0-7])$} [$inst getName] -> number]} {
      dict set banks $number $inst
    } else {
      lappend failures "banks: [$inst getName] is a macro but no bank"
    }
  }
}
if {[dict size $banks] != 8} {
  error "check_top_floorplan: [dict size $banks] banks in $::env(CHECK_DB), 8 expected"
}

# Outlines
# The die and every bank must have the frozen outline to the database unit.
proc dbu_list {values} {
  return [lmap value $values {expr {round($value * $::dbu)}}]
}
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0 || [list [$die dx] [$die dy]] ne [dbu_list $frozen_die]} {
  lappend failures [format "outline: the die is %.3f x %.3f um at (%.3f, %.3f), the frozen die %.3f x %.3f um" \
    [um [$die dx]] [um [$die dy]] [um [$die xMin]] [um [$die yMin]] {*}$frozen_die]
}
foreach number [lsort -integer [dict keys $banks]] {
  set box [[dict get $banks $number] getBBox]
  if {[list [$box getDX] [$box getDY]] ne [dbu_list $frozen_bank]} {
    lappend failures [format "outline: u_bank%d is %.3f x %.3f um, the frozen bank outline %.3f x %.3f um" \
      $number [um [$box getDX]] [um [$box getDY]] {*}$frozen_bank]
  }
}

# Columns and rows
# Even banks form the west column, mirrored about the y axis, odd banks the
# east column, unmirrored, and row r holds banks 2r and 2r+1 from the north.
set west_x [[[dict get $banks 0] getBBox] xMin]
set east_x [[[dict get $banks 1] getBBox] xMin]
foreach number [lsort -integer [dict keys $banks]] {
  set inst [dict get $banks $number]
  set box [$inst getBBox]
  set column [expr {$number % 2 ? "east" : "west"}]
  set orientation [expr {$number % 2 ? "R0" : "MY"}]
  set x [expr {$number % 2 ? $east_x : $west_x}]
  if {[$inst getOrient] ne $orientation} {
    lappend failures "banks: [$inst getName] is [$inst getOrient], $orientation planned in the $column column"
  }
  if {[$box xMin] != $x} {
    lappend failures [format "banks: %s at x = %.3f um is out of the %s column at %.3f" [$inst getName] [um [$box xMin]] $column [um $x]]
  }
  if {$number % 2 && [$box yMin] != [[[dict get $banks [expr {$number - 1}]] getBBox] yMin]} {
    lappend failures "banks: [$inst getName] is not level with u_bank[expr {$number - 1}]"
  }
}

# Channels
# A channel is the gap between two bank rows of one column.
set channels {}
foreach column {0 1} {
  foreach row {0 1 2} {
    set north [[dict get $banks [expr {2 * $row + $column}]] getBBox]
    set south [[dict get $banks [expr {2 * $row + 2 + $column}]] getBBox]
    set channel [um [expr {[$north yMin] - [$south yMax]}]]
    lappend channels $channel
    if {$channel <= 0} {
      lappend failures "banks: u_bank[expr {2 * $row + 2 + $column}] is not south of u_bank[expr {2 * $row + $column}]"
    } elseif {$channel > $most_channel} {
      lappend failures [format "channels: %.3f um below u_bank%d, over %.1f" $channel [expr {2 * $row + $column}] $most_channel]
    }
  }
}

# Strip and spine
set strip [um [expr {$west_x - [$die xMin]}]]
set spine [um [expr {$east_x - [[[dict get $banks 0] getBBox] xMax]}]]
if {abs($strip - $strip_target) > $strip_tolerance} {
  lappend failures [format "strip: %.3f um, about %.0f planned" $strip $strip_target]
}
if {abs($strip - $::env(STRIP_WIDTH)) > $site_width} {
  lappend failures [format "strip: %.3f um in the database, %s in the flow" $strip $::env(STRIP_WIDTH)]
}
if {$spine < $least_spine} {
  lappend failures [format "spine: %.3f um, at least %.0f planned" $spine $least_spine]
}
if {abs($spine - $::env(SPINE_WIDTH)) > $site_width} {
  lappend failures [format "spine: %.3f um in the database, %s in the flow" $spine $::env(SPINE_WIDTH)]
}

# Plain areas
# Outside the spine (strip, channels and edge margins) only repeaters, taps
# and fill may stand, and the clock tree's buffers count as repeaters.
set spine_low [[[dict get $banks 0] getBBox] xMax]
set spine_high $east_x
set logic_outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= $spine_low && [$box xMax] <= $spine_high} {
    continue
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr logic_outside
  if {$logic_outside <= 10} {
    lappend failures [format "plain areas: %s (%s) at %.3f, %.3f um is logic outside the spine" [$inst getName] \
      [$master getName] [um [$box xMin]] [um [$box yMin]]]
  }
}
if {$logic_outside > 10} {
  lappend failures "plain areas: [expr {$logic_outside - 10}] more cells of logic outside the spine"
}

# Pin sides
set west {}
set north 0
set south 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[llength [$bterm getBPins]] == 0} {
    lappend failures "pins: $name has no pin"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
        lappend failures "layers: pin $name is on [[$shape getTechLayer] getName]"
      }
    }
  }
  if {[regexp {^pipe[0-3]_} $name]} {
    set side west
  } elseif {[regexp {^(psel|penable|pwrite|paddr|pwdata|prdata|pready|pslverr|pclk|presetn|clk_core|rst_n)(\[|$)} $name]} {
    set side north
  } elseif {[regexp {^(scan_en|scan_in|scan_out)(\[|$)} $name]} {
    set side south
  } else {
    lappend failures "pins: $name belongs to no edge"
    continue
  }
  switch $side {
    west {
      if {[$box xMin] != [$die xMin]} {
        lappend failures "pins: $name is not on the west edge"
      }
      lappend west [list $name [$box yMin]]
    }
    north {
      incr north
      if {[$box yMax] != [$die yMax]} {
        lappend failures "pins: $name is not on the north edge"
      } elseif {[$box xMin] < $spine_low || [$box xMax] > $spine_high} {
        lappend failures [format "pins: %s at x = %.3f um is not above the spine" $name [um [$box xMin]]]
      }
    }
    south {
      incr south
      if {[$box yMin] != [$die yMin]} {
        lappend failures "pins: $name is not on the south edge"
      }
    }
  }
}
if {$north != $north_count} {
  lappend failures "pins: $north APB, clock and reset pins, $north_count planned"
}

# Pin order
# From the north end the west edge reads pipe 0 to pipe 3, and within each
# pipeline the ports come in the interface specification's order with
# ascending bits.
set fields {req_valid req_index req_prog req_opa req_opb req_tag req_credit rsp_valid rsp_data rsp_tag}
set west [lsort -integer -decreasing -index 1 $west]
set previous -1
set previous_name ""
set order_faults 0
foreach pin $west {
  set name [lindex $pin 0]
  set bit 0
  if {![regexp {^pipe([0-3])_([a-z_]+)(?:\[([0-9]+)\])?$} $name -> pipe field bit]} {
    set field -1
  } else {
    set field [lsearch $fields $field]
  }
  if {$field < 0} {
    lappend failures "pins: $name is no pipeline port"
    continue
  }
  if {$bit eq ""} {
    set bit 0
  }
  set rank [expr {$pipe * 100000 + $field * 1000 + $bit}]
  if {$rank <= $previous} {
    incr order_faults
    if {$order_faults <= 10} {
      lappend failures "pins: $name lies south of $previous_name, which comes after it"
    }
  }
  set previous $rank
  set previous_name $name
}
foreach pipe {0 1 2 3} {
  set count [llength [lsearch -all -index 0 -regexp $west "^pipe${pipe}_"]]
  if {$count != $pins_a_pipeline} {
    lappend failures "pins: pipe $pipe has $count pins on the west edge, $pins_a_pipeline planned"
  }
}
if {$order_faults > 10} {
  lappend failures "pins: [expr {$order_faults - 10}] more west pins out of order"
}

# Pin wires
# A pipeline pin's net reaches its cells within the strip and a few rows of
# it, since the strip's rows hold the port buffers. Without rows there, a
# pin's first cell stood in the nearest channel, up to 52 um away (run top-17).
set longest 0.0
set longest_pin ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^pipe[0-3]_} $name]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set net [$bterm getNet]
  set cells [expr {$net eq "NULL" ? {} : [$net getITerms]}]
  if {![llength $cells]} {
    lappend failures "pin wires: $name reaches no cell"
    continue
  }
  foreach iterm $cells {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set length [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$length > $longest} {
      set longest $length
      set longest_pin "$name to [[$iterm getInst] getName]"
    }
  }
}
if {$longest > $longest_pin_wire} {
  lappend failures [format "pin wires: %.1f um from %s, over %.0f" $longest $longest_pin $longest_pin_wire]
}

# Routing layers
# Signals stay on M1 to M7, and only the supply uses M8 and M9.
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set layer [$path_shape cget -layer]
        if {[$layer getRoutingLevel] > $top_level} {
          lappend failures "layers: [$net getName] has a wire on [$layer getName]"
          break
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      if {[$layer getRoutingLevel] > ($supply ? $supply_level : $top_level)} {
        lappend failures "layers: [$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}

# Bank utilization
set report [open $::env(BANK_FLOORPLAN_REPORT)]
set text [read $report]
close $report
if {![regexp {starting utilization ([0-9.]+)%} $text -> start]} {
  error "check_top_floorplan: no starting utilization in $::env(BANK_FLOORPLAN_REPORT)"
}
if {abs($start - $bank_utilization) > $utilization_tolerance} {
  lappend failures [format "bank: %.1f%% at the start, %.0f%% planned" $start $bank_utilization]
}

# Verdict
foreach failure [lsort -unique $failures] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "check_top_floorplan: [llength [lsort -unique $failures]] targets missed on $::env(CHECK_DB)"
}
puts [format "check_top_floorplan passed: die %.3f x %.3f um, banks %.3f x %.3f um, channels %s um, strip %.3f um, spine %.3f um, %d west pins, %d north, %d south, longest pin wire %.1f um (%s), bank at %.1f%%" \
  [um [$die dx]] [um [$die dy]] {*}$frozen_bank [join [lmap channel [lsort -unique -real $channels] {format %.3f $channel}] /] $strip $spine [llength $west] $north $south $longest $longest_pin $start]
