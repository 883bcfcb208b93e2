# Legal placement that keeps the top's logic in the spine

# the spine between the two bank columns, as {x_low x_high} in database units
proc spine_edges {} {
  set west_edge {}
  set east_edge {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      if {[$inst getOrient] eq "MY"} {
        lappend west_edge [[$inst getBBox] xMax]
      } else {
        lappend east_edge [[$inst getBBox] xMin]
      }
    }
  }
  return [list [tcl::mathfunc::max {*}$west_edge] [tcl::mathfunc::min {*}$east_edge]]
}

# placed cells of logic that reach outside the spine; repeaters, taps and
# fill may stand in the strip, the channels and the margins
proc logic_outside_spine {} {
  lassign [spine_edges] x_low x_high
  set outside {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $x_low && [$box xMax] <= $x_high} {
      continue
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    lappend outside $inst
  }
  return $outside
}

# whether the box x0..x1 on the row at y overlaps a fixed cell
proc overlaps_fixed {x0 x1 y height} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y + $height && [$box yMax] > $y} {
      return 1
    }
  }
  return 0
}

# The legalizer keeps no region once global placement is over, and in run
# outline-1 it moved prdata[22]_reg 1.045 um east, three sites over the
# spine's east edge into the north margin. A cell of logic left outside is
# put on the nearest free sites inside the edge and held there (FIRM) while
# the others are legalized again around it.
proc legalize_in_spine {} {
  detailed_placement
  set block [ord::get_db_block]
  lassign [spine_edges] x_low x_high
  for {set round 1} {$round <= 4} {incr round} {
    set outside [logic_outside_spine]
    if {![llength $outside]} {
      return
    }
    foreach inst $outside {
      lassign [$inst getLocation] x y
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set row ""
      foreach candidate [$block getRows] {
        if {[lindex [$candidate getOrigin] 1] == $y} {
          set row $candidate
          break
        }
      }
      if {$row eq ""} {
        error "spine: no row at the placement of [$inst getName]"
      }
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      if {$x < $x_low} {
        set x [expr {$origin + int(ceil(($x_low - $origin) / double($site))) * $site}]
        set step $site
      } else {
        set x [expr {$origin + int(floor(($x_high - $width - $origin) / double($site))) * $site}]
        set step [expr {-$site}]
      }
      while {[overlaps_fixed $x [expr {$x + $width}] $y $height]} {
        incr x $step
      }
      puts [format "spine: %s moved to %.3f um" [$inst getName] [expr {$x / double([$block getDbUnitsPerMicron])}]]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
    }
    detailed_placement
    foreach inst $outside {
      $inst setPlacementStatus PLACED
    }
  }
  if {[llength [logic_outside_spine]]} {
    error "spine: [llength [logic_outside_spine]] cells of logic still outside the spine after four rounds"
  }
}
