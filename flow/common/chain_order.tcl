# Scan chain order: by location, and by clock gate along a band

proc by_location {axis order insts} {
  set keyed [lmap inst $insts {
    lassign [$inst getLocation] x y
    list [expr {$axis eq "x" ? $x : $y}] [$inst getName] $inst
  }]
  return [lmap item [lsort -integer -$order -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
}

# Flops that share a clock net stay together, the groups in order of their
# mean x and each group's flops by location.
proc by_clock_gate {insts} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $net [by_location x increasing $members]]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -index 1 $keyed]] {
    lappend ordered {*}[lindex $item 2]
  }
  return $ordered
}
