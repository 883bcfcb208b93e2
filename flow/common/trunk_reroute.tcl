# Trunk nets that left their layers, routed again alone inside a layer fence
#
# The detailed router has no layer range for one net, and with the trunk
# routed alone it still stepped off the trunk layers: M6 track changes
# through M5 at the branch points, M5 runs under the M7 straps, and M3 runs
# past the pin access allowance beside the hub's delay chains. Here the
# layers below the trunk's are blocked around each net that the trunk check
# failed, except at its own pins and at the wires that other nets already
# have there, so the router must carry the net on the trunk layers between
# its pins. A net whose pins lie near another failed net's pins would be
# let through that net's openings, so each session takes a group of nets
# that lie apart, and the stage calls it again until the check passes. The
# router reads the design once in a session, so the blockages are made
# before it runs, and taken away again before the database is written.

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc to_dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Failed nets
# Each failed shape's box is kept with its net: the net's region covers it.
set failed {}
set file [open $::env(CHECK_LOG)]
while {[gets $file line] >= 0} {
  if {[regexp {^FAIL ([^:]+):} $line -> name]} {
    if {[regexp {at \(([-0-9.]+) ([-0-9.]+)\) to \(([-0-9.]+) ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      dict lappend failed $name [list [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    } elseif {[string match "*: trunk net without wires" $line]} {
      dict lappend failed $name
    } else {
      error "trunk_reroute: no box in the check's line: $line"
    }
  }
}
close $file
if {![dict size $failed]} {
  error "trunk_reroute: no failed trunk net in $::env(CHECK_LOG)"
}

# Earlier sessions
# A net that failed again after a session of its own gets openings smaller
# by PIN_MARGIN_STEP for each session it had, down to MIN_PIN_MARGIN: the
# router joined two pins 2.0 um apart on M3 through their touching openings.
set attempts {}
if {[file exists $::env(ATTEMPTS_FILE)]} {
  set file [open $::env(ATTEMPTS_FILE)]
  while {[gets $file name] >= 0} {
    dict incr attempts $name
  }
  close $file
}

proc pin_margin {name} {
  set tries [expr {[dict exists $::attempts $name] ? [dict get $::attempts $name] : 0}]
  return [to_dbu [expr {max($::env(MIN_PIN_MARGIN), $::env(PIN_MARGIN) - $tries * $::env(PIN_MARGIN_STEP))}]]
}

# Pin openings and regions
# A net's region is the box of its pins, its global route guides and its
# failed shapes, grown by REGION_MARGIN; the fence stands only inside the
# regions of the nets being routed. In the first start of release 1.3 the
# region was the pins' box alone, and net43937 ran 27.8 um on M5 just
# outside it through five sessions.
set region_margin [to_dbu $::env(REGION_MARGIN)]
set openings {}
set regions {}
foreach name [dict keys $failed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "trunk_reroute: no net $name"
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pin_margin [pin_margin $name]
  dict set openings $name [lmap box $boxes {grow $box $pin_margin}]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lappend boxes {*}[dict get $failed $name]
  set xs [concat [lmap box $boxes {lindex $box 0}] [lmap box $boxes {lindex $box 2}]]
  set ys [concat [lmap box $boxes {lindex $box 1}] [lmap box $boxes {lindex $box 3}]]
  dict set regions $name [grow [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] $region_margin]
}

# Group of nets that lie apart
# Fewest earlier sessions first, then largest region. A net joins the group
# when none of its openings lies in a member's region and none of a member's
# openings in its own. With the largest region first alone, the first start
# of release 1.3 took clknet_1_1_0_clk_core_regs and net43937 in five
# sessions running, both failing again, and never reached eight other
# failed nets whose regions meet theirs (clknet_0_clk_core among them).
proc region_area {name} {
  lassign [dict get $::regions $name] x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}
proc tries {name} {
  return [expr {[dict exists $::attempts $name] ? [dict get $::attempts $name] : 0}]
}
proc before {a b} {
  if {[tries $a] != [tries $b]} {
    return [expr {[tries $a] - [tries $b]}]
  }
  return [expr {[region_area $b] > [region_area $a] ? 1 : -1}]
}
set order [lsort -command before [dict keys $failed]]
set group {}
foreach name $order {
  set apart 1
  foreach member $group {
    foreach opening [dict get $openings $name] {
      if {[overlaps $opening [dict get $regions $member]]} {
        set apart 0
      }
    }
    foreach opening [dict get $openings $member] {
      if {[overlaps $opening [dict get $regions $name]]} {
        set apart 0
      }
    }
  }
  if {$apart} {
    lappend group $name
  }
}
puts "trunk_reroute: [dict size $failed] failed nets, [llength $group] routed in this session: [lmap name $group {format "%s (%.1f um)" $name [expr {[pin_margin $name] / double($dbu)}]}]"
set file [open $::env(ATTEMPTS_FILE) a]
foreach name $group {
  puts $file $name
}
close $file

# Wires of the group taken up, every other net's guides cleared
set nets [lmap name $group {$block findNet $name}]
foreach net $nets {
  if {![llength [$net getGuides]]} {
    error "trunk_reroute: [$net getName] has no global route guides"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# The other nets keep their guides, which are put back after the route: the
# router can move a trunk net that passed next to one that it routes, and
# that net may then fail in a later session.
set kept_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $group [$net getName]] >= 0} {
    continue
  }
  if {[llength [$net getGuides]]} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend kept_guides [list $net [$guide getLayer] [$guide getViaLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested]]
    }
  }
  $net clearGuides
}

# Openings at other nets' wires
# Every wire, via and patch that another net has on a fence layer inside a
# region is left open on that layer with a margin around it (HOLE_MARGINS,
# by layer), enough for the router's spacing to the blockage and too little
# for a wire of the group beside it.
set hole_margins [dict map {name margin} $::env(HOLE_MARGINS) {to_dbu $margin}]
set group_regions [lmap name $group {dict get $regions $name}]
set pin_windows {}
foreach name $group {
  lappend pin_windows {*}[dict get $openings $name]
}
set windows [dict map {name margin} $hole_margins {set pin_windows}]

proc in_regions {box} {
  foreach region $::group_regions {
    if {[overlaps $box $region]} {
      return 1
    }
  }
  return 0
}

proc add_hole {layer box} {
  set name [$layer getName]
  if {[dict exists $::windows $name] && [in_regions $box]} {
    dict lappend ::windows $name [grow $box [dict get $::hole_margins $name]]
    incr ::holes
  }
}

set holes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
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
        add_hole [$via getBottomLayer] $box
        add_hole [$via getTopLayer] $box
      } else {
        add_hole [$shape getTechLayer] $box
      }
    }
  }

  # patches, which the path iterator passes over
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      if {![llength $point] || ([$wire getOpcode $index] & 0x1f) != 14} {
        error "trunk_reroute: [$net getName]: patch at opcode $index not read"
      }
      lassign $point x y
      add_hole [$decoder getLayer] [list [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
        [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
    }
  }
}

# Fence
# The regions are cut into bands at their edges and the windows' edges,
# and each band is blocked where a region crosses it and no window does.
proc merge_spans {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span a b
    if {[llength $merged] && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged [list $a $b]
    }
  }
  return $merged
}

proc fence_boxes {windows regions} {
  set windows [lmap window $windows {expr {[in_regions $window] ? $window : [continue]}}]
  set ys {}
  foreach box [concat $regions $windows] {
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set ys [lsort -integer -unique $ys]
  set boxes {}
  for {set i 0} {$i < [llength $ys] - 1} {incr i} {
    set y0 [lindex $ys $i]
    set y1 [lindex $ys [expr {$i + 1}]]
    set covered {}
    foreach region $regions {
      if {[lindex $region 1] <= $y0 && [lindex $region 3] >= $y1} {
        lappend covered [list [lindex $region 0] [lindex $region 2]]
      }
    }
    set open {}
    foreach window $windows {
      if {[lindex $window 1] <= $y0 && [lindex $window 3] >= $y1} {
        lappend open [list [lindex $window 0] [lindex $window 2]]
      }
    }
    set open [merge_spans $open]
    foreach span [merge_spans $covered] {
      lassign $span x x1
      foreach gap $open {
        lassign $gap a b
        if {$b <= $x || $a >= $x1} {
          continue
        }
        if {$a > $x} {
          lappend boxes [list $x $y0 $a $y1]
        }
        set x [expr {max($x, $b)}]
      }
      if {$x < $x1} {
        lappend boxes [list $x $y0 $x1 $y1]
      }
    }
  }

  # boxes of one x span in touching bands joined
  set columns {}
  foreach box $boxes {
    dict lappend columns "[lindex $box 0] [lindex $box 2]" $box
  }
  set joined {}
  dict for {span column} $columns {
    set run {}
    foreach box [lsort -integer -index 1 $column] {
      if {[llength $run] && [lindex $run 3] == [lindex $box 1]} {
        lset run 3 [lindex $box 3]
      } else {
        if {[llength $run]} {
          lappend joined $run
        }
        set run $box
      }
    }
    lappend joined $run
  }
  return $joined
}

set fence {}
dict for {name layer_windows} $windows {
  set layer [$tech findLayer $name]
  set boxes [fence_boxes $layer_windows $group_regions]
  foreach box $boxes {
    lappend fence [odb::dbObstruction_create $block $layer {*}$box]
  }
  puts "trunk_reroute: $name fenced by [llength $boxes] blockages with [expr {[llength $layer_windows] - [llength $pin_windows]}] openings at other nets' wires"
}

# Route
detailed_route -output_drc $::env(DRC_FILE) -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
foreach obstruction $fence {
  odb::dbObstruction_destroy $obstruction
}
foreach guide $kept_guides {
  lassign $guide net layer via_layer box congested
  odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested
}
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    error "trunk_reroute: [$net getName] was left without wires"
  }
}
write_db $::env(STAGE_OUTPUT)
