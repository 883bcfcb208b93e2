# Clock trunk layers of a routed level
# Usage: CHECK_DB=... TRUNK_LAYERS="M5 M6" CLOCK_PORTS="clk_core" [TREE_BLOCKS=smu_bank] openroad -exit scripts/check_trunk_layers.tcl

if {![file readable $::env(CHECK_DB)]} {
  error "check_trunk_layers: $::env(CHECK_DB) is missing"
}
source flow/common/kit.tcl
read_kit_libraries SS
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Pin access
# The router leaves the trunk layers to reach a pin. On the routed bank 692
# of the 704 wires and vias below M5 lie at most 1.64 um past a pin of their
# net (stacks down to the cells' M1 pins, runs of up to 1.2 um on M3, and
# steps between M5 tracks next to a pin), and the other 12 lie 3.59 um or
# more from every pin. The limit is set in that gap.
set pin_access 2.0

lassign $::env(TRUNK_LAYERS) low_name high_name
set low_level [[$tech findLayer $low_name] getRoutingLevel]
set high_level [[$tech findLayer $high_name] getRoutingLevel]
set tree_blocks {}
if {[info exists ::env(TREE_BLOCKS)]} {
  set tree_blocks $::env(TREE_BLOCKS)
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Tree cells
# A buffer or inverter continues the tree when its output drives a net, and
# a hardened block named in TREE_BLOCKS continues it inside the block. A
# buffer with no output net is a dummy load of the tree builder.
proc tree_role {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] in $::tree_blocks ? "tree" : "sink"}]
  }
  set cell [get_lib_cells -quiet */[$master getName]]
  if {![llength $cell] || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    return sink
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return tree
    }
  }
  return dummy
}

# Trunk nets
# A trunk net is a clock net, reached from a clock port through buffers and
# inverters, that drives at least one more buffer level. A net that feeds
# both buffers and sinks (a macro clock gate hung on a trunk tap, say) is
# counted as trunk too, because it lies between the root and the last
# buffer level. Leaving it out would let such a net run on any layer, so its
# branches to the sinks are held to the trunk layers as well, apart from
# their pin access.
set trunk {}
set mixed 0
set level {}
foreach port $::env(CLOCK_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "check_trunk_layers: no clock port $port"
  }
  lappend level [$bterm getNet]
}
set seen {}
while {[llength $level]} {
  set next_level {}
  foreach net $level {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set continuing {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [tree_role $iterm] {
        tree {
          lappend continuing [$iterm getInst]
        }
        sink {
          incr sinks
        }
      }
    }
    if {![llength $continuing]} {
      continue
    }
    lappend trunk $net
    if {$sinks} {
      incr mixed
    }
    foreach inst $continuing {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next_level [$output getNet]
        }
      }
    }
  }
  set level $next_level
}
if {![llength $trunk]} {
  error "check_trunk_layers: no trunk net found from $::env(CLOCK_PORTS)"
}

# Shapes
# reach is how far a shape sticks out of the nearest pin of its net.
proc reach {box pins} {
  set best {}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    set out [tcl::mathfunc::max 0 [expr {$x0 - [lindex $box 0]}] [expr {[lindex $box 2] - $x1}] \
      [expr {$y0 - [lindex $box 1]}] [expr {[lindex $box 3] - $y1}]]
    if {$best eq "" || $out < $best} {
      set best $out
    }
  }
  return $best
}

# Decoder opcodes
set opcode_names {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
  dict set opcode_names [set odb::dbWireDecoder_$name] $name
}

set lengths {}
set vias {}
set patches {}
set offending {}
set unrouted {}
set farthest_access 0
set low_shapes 0
set low_patches 0
set pin_shapes 0
foreach net $trunk {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted [$net getName]
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Wires and vias
  set shapes {}
  set path_iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        dict incr vias [$bottom getName]-[$top getName]
        lappend shapes [list [$via getName] [$bottom getRoutingLevel] [$top getRoutingLevel] $box]
      } else {
        set layer [$shape getTechLayer]
        set name [$layer getName]
        set length [expr {abs([$shape getDX] - [$shape getDY])}]
        dict set lengths $name [expr {[dict exists $lengths $name] ? [dict get $lengths $name] + $length : $length}]
        lappend shapes [list $name [$layer getRoutingLevel] [$layer getRoutingLevel] $box]
      }
    }
  }
  set iterated [llength $shapes]

  # Wire opcodes
  # The decoder steps over an opcode that it does not know, so the raw codes
  # are checked against the 18 that OpenDB defines (0 to 17, low five bits).
  for {set i 0} {$i < [$wire length]} {incr i} {
    set code [expr {[$wire getOpcode $i] & 0x1f}]
    if {$code > 17} {
      error "check_trunk_layers: [$net getName]: unknown wire opcode $code at $i"
    }
  }

  # Patches
  # The path iterator passes over the router's patch rectangles, so the wire
  # is decoded once more, and its wires and vias are counted again against
  # the iterator's. A patch is four offsets from the last point, stored in
  # the RECT opcode's word (code 14, at the index that getJunctionId gives)
  # and the three after it. They are read from the wire's data because
  # getRect returns them through references, which Tcl cannot pass.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set decoded 0
  set point {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {[dict exists $opcode_names $opcode]} {
      set opcode [dict get $opcode_names $opcode]
    }
    switch $opcode {
      PATH - JUNCTION - SHORT {
        set point {}
      }
      POINT {
        if {[llength $point]} {
          incr decoded
        }
        set point [$decoder getPoint]
      }
      POINT_EXT {
        set next_point [lrange [$decoder getPoint_ext] 0 1]
        if {[llength $point] && $next_point ne $point} {
          incr decoded
        }
        set point $next_point
      }
      VIA - TECH_VIA {
        incr decoded
      }
      RECT {
        set i [$decoder getJunctionId]
        if {![llength $point] || ([$wire getOpcode $i] & 0x1f) != 14} {
          error "check_trunk_layers: [$net getName]: patch at opcode $i not read"
        }
        lassign $point x y
        set box [list [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
          [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
        set layer [$decoder getLayer]
        dict incr patches [$layer getName]
        lappend shapes [list "[$layer getName] patch" [$layer getRoutingLevel] [$layer getRoutingLevel] $box]
      }
      RULE - ITERM - BTERM {
      }
      default {
        error "check_trunk_layers: [$net getName]: wire opcode $opcode not read"
      }
    }
  }
  if {$decoded != $iterated} {
    error "check_trunk_layers: [$net getName]: $decoded wires and vias decoded, but $iterated from the path iterator"
  }

  # Layers
  foreach shape $shapes {
    lassign $shape name bottom top box
    if {$bottom >= $low_level && $top <= $high_level} {
      continue
    }
    if {$top > $high_level} {
      lappend offending [list [$net getName] $name $box above]
      continue
    }
    incr low_shapes
    if {[string match {* patch} $name]} {
      incr low_patches
    }
    set out [um [reach $box $pins]]
    if {$out > $pin_access} {
      lappend offending [list [$net getName] $name $box [format "%.2f um past the nearest pin" $out]]
      continue
    }
    incr pin_shapes
    set farthest_access [expr {max($farthest_access, $out)}]
  }
}

# Report
puts [format "check_trunk_layers: %d trunk nets from %s (%d also drive sinks), layers %s to %s, pin access within %.1f um" \
  [llength $trunk] $::env(CLOCK_PORTS) $mixed $low_name $high_name $pin_access]
foreach layer [lsort [dict keys $lengths]] {
  puts [format "  %-4s %10.1f um" $layer [um [dict get $lengths $layer]]]
}
foreach via [lsort [dict keys $vias]] {
  puts [format "  %-7s %7d vias" $via [dict get $vias $via]]
}
foreach layer [lsort [dict keys $patches]] {
  puts [format "  %-7s %7d patches" $layer [dict get $patches $layer]]
}
puts [format "  %d wires, vias and patches below %s (%d patches), %d of them pin access, which reaches at most %.2f um past a pin" \
  $low_shapes $low_name $low_patches $pin_shapes $farthest_access]
foreach entry $offending {
  lassign $entry net name box reason
  puts [format "FAIL %s: %s at (%.3f %.3f) to (%.3f %.3f), %s" $net $name {*}[lmap value $box {um $value}] $reason]
}
foreach net $unrouted {
  puts "FAIL $net: trunk net without wires"
}
if {[llength $offending] || [llength $unrouted]} {
  error "check_trunk_layers: [llength $offending] trunk shapes off $low_name to $high_name and [llength $unrouted] unrouted trunk nets in $::env(CHECK_DB)"
}
puts "check_trunk_layers passed: every trunk wire, via and patch of [llength $trunk] nets is on $low_name to $high_name or is pin access"
