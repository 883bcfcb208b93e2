# Landing checks on a placed database: constraints, macros and supplies
source flow/common/kit.tcl
read_kit_libraries SS
read_db $::env(CHECK_DB)

set failures {}

# Constraints
# OpenSTA only warns when a name in the SDC matches nothing, so the
# warnings are caught and counted as failures.
sta::with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING STA-[0-9]+\].*(not found|no objects|matched nothing|unknown)} $line]} {
    lappend failures "sdc: $line"
  }
}
puts -nonewline $sdc_log

sta::with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks
}
foreach line [split $setup_log \n] {
  if {[string trim $line] ne ""} {
    lappend failures "constrained: $line"
  }
}

# Macros
# Each macro lies inside the core, on the manufacturing grid, in one of the
# level's orientations, and clear of every other macro.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros index [lsearch -all $macros *] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set tracks [[$block findTrackGrid $layer] getGridY]
    } else {
      set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set tracks [[$block findTrackGrid $layer] getGridX]
    }
    if {$center ni $tracks} {
      lappend failures "macro: $name has pin [[$iterm getMTerm] getName] off the [$layer getName] tracks"
      break
    }
  }
  if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
    lappend failures "macro: $name has orientation [$inst getOrient]"
  }
  if {![$inst isFixed]} {
    lappend failures "macro: $name is not fixed"
  }
  foreach other [lrange $macros [expr {$index + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
}
if {![llength $macros]} {
  lappend failures "macro: none found"
}

# Supplies
# After global placement the cells are not yet on their rows, so the grid
# is checked with its fixed instances (macros and taps) only, and every
# other instance by its supply pins' nets.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "supply: check_power_grid -net $net_name: $message"
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# Verdict
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  error "[llength $failures] landing checks failed"
}
puts "landing checks passed on $::env(CHECK_DB)"
