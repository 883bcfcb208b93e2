# Wires against routing tracks across the spine and the channels
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Signal layers by direction, and the router's capacity adjustment on them
set adjustment 0.25
set vertical_layers {M3 M5 M7}
# M1 and M2 are left to the cells' pins and rails.
set horizontal_layers {M4 M6}

# Outline, from the banks' places
set west {}
set west_edge {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      lappend west [$box xMax]
      lappend west_edge [$box xMin]
    } else {
      lappend east [$box xMin]
    }
    lappend rows [list [$box yMin] [$box yMax]]
  }
}
set spine_x0 [tcl::mathfunc::max {*}$west]
set spine_x1 [tcl::mathfunc::min {*}$east]
set column_x0 [tcl::mathfunc::min {*}$west_edge]
set rows [lsort -unique -integer -decreasing -index 0 $rows]

# Pin places of every signal net
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  if {[llength $points] > 1} {
    lappend nets $points
  }
}

# nets with pins on both sides of a cut at position along axis, whose
# extent across it overlaps the cut from low to high
proc crossing_nets {axis position low high} {
  set count 0
  set along [expr {$axis eq "y" ? 1 : 0}]
  set across [expr {1 - $along}]
  foreach points $::nets {
    set values [lmap point $points {lindex $point $along}]
    set others [lmap point $points {lindex $point $across}]
    if {[tcl::mathfunc::min {*}$values] < $position && [tcl::mathfunc::max {*}$values] > $position &&
        [tcl::mathfunc::min {*}$others] < $high && [tcl::mathfunc::max {*}$others] > $low} {
      incr count
    }
  }
  return $count
}

# tracks of the layers that cross the cut, less those under a supply strap
proc free_tracks {layers axis position low high} {
  set total 0
  foreach layer_name $layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {$axis eq "y" ? [$grid getGridX] : [$grid getGridY]}]
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set straps {}
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial]} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire getTechLayer] ne $layer} {
            continue
          }
          if {$axis eq "y" && [$wire yMin] <= $position && [$wire yMax] >= $position} {
            lappend straps [list [expr {[$wire xMin] - $half}] [expr {[$wire xMax] + $half}]]
          } elseif {$axis eq "x" && [$wire xMin] <= $position && [$wire xMax] >= $position} {
            lappend straps [list [expr {[$wire yMin] - $half}] [expr {[$wire yMax] + $half}]]
          }
        }
      }
    }
    foreach track $tracks {
      if {$track < $low || $track > $high} {
        continue
      }
      set blocked 0
      foreach strap $straps {
        if {$track >= [lindex $strap 0] && $track <= [lindex $strap 1]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        incr total
      }
    }
  }
  return [expr {int($total * (1 - $::adjustment))}]
}

proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

file mkdir $::env(BUILD_DIR)/reports
set table [open $::env(BUILD_DIR)/reports/wires.txt w]
puts $table [format "%-34s %8s %8s %6s" cut wires tracks ratio]

# Across the spine, at the middle of each bank row and each channel
set cuts {}
foreach row $rows {
  lassign $row y0 y1
  lappend cuts [list "spine at bank row" [expr {($y0 + $y1) / 2}]]
}
foreach upper [lrange $rows 0 end-1] lower [lrange $rows 1 end] {
  lappend cuts [list "spine at channel" [expr {([lindex $lower 1] + [lindex $upper 0]) / 2}]]
}
# and just north and south of the hub, which faces the middle channel
set middle [expr {[llength $rows] / 2}]
lappend cuts [list "spine north of hub" [lindex [lindex $rows [expr {$middle - 1}] ] 0]]
lappend cuts [list "spine south of hub" [lindex [lindex $rows $middle] 1]]
foreach cut [lsort -integer -decreasing -index 1 $cuts] {
  lassign $cut label y
  set wires [crossing_nets y $y $spine_x0 $spine_x1]
  set tracks [free_tracks $vertical_layers y $y $spine_x0 $spine_x1]
  puts $table [format "%-34s %8d %8d %6.2f" "$label y=[um $y]" $wires $tracks [expr {double($wires) / $tracks}]]
}

# Along each channel, at the west column's inner edge and at the strip
foreach upper [lrange $rows 0 end-1] lower [lrange $rows 1 end] {
  set y0 [lindex $lower 1]
  set y1 [lindex $upper 0]
  foreach {label x} [list "channel at spine" [expr {$spine_x0 - $dbu}] "channel at strip" [expr {$column_x0 + $dbu}]] {
    set wires [crossing_nets x $x $y0 $y1]
    set tracks [free_tracks $horizontal_layers x $x $y0 $y1]
    puts $table [format "%-34s %8d %8d %6.2f" "$label y=[um $y0]-[um $y1]" $wires $tracks [expr {double($wires) / $tracks}]]
  }
}
close $table
