# Slew at every clock-tree pin of the final layout, at one mode and corner
# Usage: DATABASE=... PARASITICS=... SDC_FILE=... SIGNOFF_MODE=... SIGNOFF_CORNER=... SIGNOFF_ROLE=...
# [BLOCK_LIBERTY=...] [CLOCK_SLEW_LIMIT_PS=...] openroad -exit scripts/clock_slew.tcl

set limit 60.0
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)]} {
  set limit $::env(CLOCK_SLEW_LIMIT_PS)
}
set mode $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)
foreach input [list $::env(DATABASE) $::env(PARASITICS) $::env(SDC_FILE)] {
  if {![file readable $input]} {
    error "clock_slew: $input is missing"
  }
}

# Views of the corner
source flow/common/kit.tcl
read_kit_libraries $corner
if {[info exists ::env(BLOCK_LIBERTY)]} {
  foreach lib $::env(BLOCK_LIBERTY) {
    read_liberty $lib
  }
}
read_db $::env(DATABASE)
sta::with_output_to_variable units {
  report_units
}
if {![regexp {time 1ps} $units]} {
  error "clock_slew: the libraries' time unit is not 1 ps"
}

# Parasitics and constraints
# The SDC is read as after the tree, so that the port budgets take their
# reference pins and every clock is propagated.
read_spef $::env(PARASITICS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Clock-tree pins
# A pin belongs to the tree when a clock propagates through it: buffers,
# inverters, gates and muxes on the clock path, and the clock pins of
# registers, macros and banks. The outputs of the tree builder's dummy loads
# are on no net and drive nothing, so they are left out.
set tree {}
set ports {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  lappend tree $pin
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin_error port $port]
  if {[sta::is_clock $pin]} {
    lappend tree $pin
    dict set ports [get_full_name $pin] 1
  }
}
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  if {![sta::is_clock $pin]} {
    incr unclocked
  }
}
if {[llength $tree] == 0} {
  error "clock_slew: no clock reaches any pin in $mode at $corner"
}

# Annotation
# A clock net without extracted parasitics would read an optimistic slew.
sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found [0-9]+ unannotated drivers} $line]} {
    set listing 1
  } elseif {[regexp {^Found} $line]} {
    set listing 0
  } elseif {$listing && [string trim $line] ne ""} {
    dict set unannotated [string trim $line] 1
  }
}

# Slews
set slews {}
set kinds {}
set worst {}
set failures {}
set unannotated_pins {}
foreach pin $tree {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    lappend failures "$name: no slew"
    continue
  }
  lappend slews [list $name $slew]
  if {[dict exists $unannotated $name]} {
    lappend unannotated_pins $name
  }
  set kind other
  if {[dict exists $ports $name]} {
    set kind port
  } else {
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -of_objects $cell]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[get_property $pin is_register_clock]} {
      set kind register
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set kind buffer
    } elseif {[string match ICG* [$master getName]]} {
      set kind gate
    }
  }
  dict incr kinds $kind
  if {![dict exists $worst $kind] || $slew > [dict get $worst $kind]} {
    dict set worst $kind $slew
  }
}
set slews [lsort -real -decreasing -index 1 $slews]
foreach entry $slews {
  lassign $entry name slew
  if {$slew <= $limit} {
    break
  }
  lappend failures [format "%s: %.1f ps" $name $slew]
}
foreach name $unannotated_pins {
  lappend failures "$name: its net has no parasitics"
}
if {$unclocked} {
  lappend failures "$unclocked register clock pins get no clock"
}

# Report
set counts [join [lmap {kind count} $kinds {format "%d %s, worst %.1f ps" $count $kind [dict get $worst $kind]}] "; "]
puts [format "clock_slew %s %s: %d pins read, limit %.1f ps" $mode $corner [llength $tree] $limit]
puts "  $counts"
foreach entry [lrange $slews 0 4] {
  puts [format "  %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach failure [lrange $failures 0 49] {
  puts "FAIL $failure"
}
if {[llength $failures] > 50} {
  puts "FAIL [expr {[llength $failures] - 50}] more"
}
if {[llength $failures]} {
  error "clock_slew: [llength $failures] failures in $mode at $corner"
}
puts [format "clock_slew passed in %s at %s: worst %.1f ps at %s" $mode $corner [lindex $slews 0 1] [lindex $slews 0 0]]
