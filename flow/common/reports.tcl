# Report procedures shared by the stages after the clock tree

# Clock pins of the flops and of the macros
proc flop_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "is_register_clock"] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc macro_clock_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock arrivals at the flops and at the macros' clock pins, late at the
# slow corner and early at the fast one, with the long-life derates.
proc write_clock_figures {file} {
  set flop_pins [flop_clock_pins]
  set macro_pins [macro_clock_pins]
  set report [open $file w]
  puts $report "corner  arrival  flops: mean  min  max  spread (ps)  macros: mean  min  max  offset (ps)"
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set flops [lmap pin $flop_pins {get_property $pin $property}]
    set macros [lmap pin $macro_pins {get_property $pin $property}]
    set flop_mean [mean $flops]
    set macro_mean [mean $macros]
    set flop_min [tcl::mathfunc::min {*}$flops]
    set flop_max [tcl::mathfunc::max {*}$flops]
    puts $report [format "%-6s  %-7s  %6.1f %6.1f %6.1f %6.1f   %6.1f %6.1f %6.1f %6.1f" $corner \
      [expr {$corner eq "slow" ? "late" : "early"}] $flop_mean $flop_min $flop_max [expr {$flop_max - $flop_min}] \
      $macro_mean [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] [expr {$flop_mean - $macro_mean}]]
  }
  puts $report "flops [llength $flop_pins], macro clock pins [llength $macro_pins]"
  close $report
}

# Cell counts, with the SLVT share that the plan caps at 30%
proc write_cell_counts {file} {
  set counts [dict create cells 0 slvt 0 buffers 0 hold_buffers 0 clock_buffers 0 ties 0 taps 0 fill 0 flops 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts fill
      continue
    }
    dict incr counts cells
    if {[string match *_SL $name]} { dict incr counts slvt }
    if {[string match BUF* $name]} { dict incr counts buffers }
    if {[string match hold* [$inst getName]]} { dict incr counts hold_buffers }
    if {[string match clkbuf* [$inst getName]]} { dict incr counts clock_buffers }
    if {[string match TIE* $name]} { dict incr counts ties }
    if {[string match TAPCELL* $name]} { dict incr counts taps }
    if {[string match SDF* $name]} { dict incr counts flops }
  }
  set report [open $file w]
  dict for {key value} $counts {
    puts $report "$key $value"
  }
  puts $report [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
  close $report
}
