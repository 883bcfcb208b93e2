# Port figures of the routed top in flat timing, one corner a session, for its graded Liberty view

source flow/common/kit.tcl
set corner $::env(SIGNOFF_CORNER)
set design $::env(DESIGN)
set netlist $::env(NETLIST)
set spef $::env(SPEF_FILE)
set table_file $::env(FLAT_TABLE)
foreach path [list $netlist $spef $::env(SDC_FILE)] {
  if {![file readable $path] || [file size $path] == 0} {
    error "views_top_timing: $path is missing or empty"
  }
}
set start_time [clock seconds]

# Libraries and netlist
# The kit's reader is not used because its message filter is an OpenROAD
# command. The banks are timed by their own view of the corner.
foreach lib [concat [kit_libs $corner LVT] [kit_libs $corner SLVT] [kit_macro_libs]] {
  read_liberty $lib
}
if {[info exists ::env(BANK_VIEWS)]} {
  read_liberty $::env(BANK_VIEWS)/smu_bank_$corner.lib
}
read_verilog $netlist
link_design $design
read_spef $spef

# Constraints as the views are written
set ::sdc_port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The SDC's loads come after the first parasitics, which OpenSTA then times
# wrongly until the SPEF is read again.
read_spef $spef

# One full timing update, arrivals and required times
sta::find_requireds
puts "views_top_timing $corner: $netlist, $spef, [llength [all_inputs -no_clocks]] inputs, [llength [all_outputs]] outputs, timed after [expr {[clock seconds] - $start_time}] s"

# Constraints read back
# OpenSTA has no query for clock uncertainty or exceptions, so the session
# writes its constraints and a child interpreter reads the commands back,
# with every object as a pair such as {clock pclk} or {cell u_sync_reg}.
set sdc_copy [file rootname $table_file].sdc
write_sdc $sdc_copy
set reader [interp create -safe]
$reader eval {
  set uncertainty {}
  set exceptions {}
  proc unknown {args} {}
  proc get_clocks {args} { return [lmap name [lindex $args end] {list clock $name}] }
  proc get_ports {args} { return [lmap name [lindex $args end] {list port $name}] }
  proc get_cells {args} { return [lmap name [lindex $args end] {list cell $name}] }
  proc get_pins {args} { return [lmap name [lindex $args end] {list pin $name}] }
  proc flatten {objects} {
    set items {}
    foreach object $objects {
      if {[llength $object] == 2 && [lindex $object 0] in {clock port cell pin}} {
        lappend items $object
      } elseif {[llength $object] > 1 || [lindex $object 0] ne $object} {
        lappend items {*}[flatten $object]
      } else {
        lappend items [list name $object]
      }
    }
    return $items
  }
  proc set_clock_uncertainty {args} {
    set side both
    set clock ""
    foreach word $args {
      switch -glob -- $word {
        -setup { set side setup }
        -hold { set side hold }
        -from - -to - -rise_from - -fall_from - -rise_to - -fall_to {
          error "inter-clock uncertainty is not handled"
        }
        -* {}
        default {
          if {[string is double -strict $word]} {
            set value $word
          } else {
            set clock $word
          }
        }
      }
    }
    foreach object [flatten [list $clock]] {
      if {[lindex $object 0] ni {clock name}} {
        error "uncertainty on [lindex $object 0] [lindex $object 1] is not handled"
      }
      foreach check [expr {$side eq "both" ? "setup hold" : $side}] {
        dict set ::uncertainty [lindex $object 1] $check $value
      }
    }
  }
  proc exception {kind args} {
    set found [dict create from {} through {} to {}]
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      if {[regexp {^-(?:rise_|fall_)?(from|through|to)$} $word -> key]} {
        incr index
        dict lappend found $key {*}[flatten [lindex $args $index]]
      }
    }
    lappend ::exceptions [dict set found kind $kind]
  }
  foreach kind {set_false_path set_max_delay set_min_delay set_multicycle_path} {
    interp alias {} $kind {} exception $kind
  }
}
set sdc_channel [open $sdc_copy]
$reader eval [read $sdc_channel]
close $sdc_channel
set exceptions [$reader eval {set exceptions}]
set uncertainty {}
foreach clock [all_clocks] {
  dict set uncertainty [get_name $clock] {setup 0 hold 0}
}
dict for {clock checks} [$reader eval {set uncertainty}] {
  dict for {check value} $checks {
    dict set uncertainty $clock $check $value
  }
}
interp delete $reader

# Pins of a read-back object list: a clock stands for its registers' data pins.
proc object_pins {objects} {
  set pins {}
  foreach object $objects {
    lassign $object type name
    switch $type {
      clock { lappend pins {*}[all_registers -clock [get_clocks $name] -data_pins] }
      port { lappend pins [sta::get_port_pin [get_ports $name]] }
      cell { lappend pins {*}[get_pins -of_objects [get_cells $name] -filter "direction == input"] }
      pin { lappend pins [get_pins $name] }
      default { error "views_top_timing: cannot find $name of an exception" }
    }
  }
  return $pins
}

# Names of the top's input ports whose data reaches any of the pins
proc ports_reaching {pins} {
  set names {}
  if {![llength $pins]} {
    return $names
  }
  foreach pin [sta::find_fanin_pins $pins 1 1 0 0 0 0] {
    if {[$pin is_top_level_port]} {
      dict set names [get_full_name $pin] 1
    }
  }
  return $names
}

# Endpoints by kind
# A port is timed from its required time only where every endpoint that it
# reaches is a rising-edge register check of its own clock. Endpoints of
# another kind are outputs, other clocks, falling edges, latches, and
# any check that is not a register's (clock gating, for one).
set clocks [lmap clock [all_clocks] {get_name $clock}]
set reaching {}
set plain_pins {}
foreach clock $clocks {
  set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -data_pins]
  dict set reaching $clock [ports_reaching $pins]
  foreach pin $pins {
    dict set plain_pins [get_full_name $pin] $clock
  }
}
set other_pins {}
foreach pin [sta::endpoints] {
  if {![dict exists $plain_pins [get_full_name $pin]] && ![$pin is_top_level_port]} {
    dict set other_pins [get_full_name $pin] $pin
  }
}
set reaching_outputs [ports_reaching [lmap port [all_outputs] {sta::get_port_pin $port}]]
set reaching_others [ports_reaching [dict values $other_pins]]

# Exceptions that can apply to a path from a port of the clock: those
# without -from, or from the port or its clock. Each one's -through and -to
# pins are kept with the ports that reach them.
proc exception_applies {exception name clock} {
  set from [dict get $exception from]
  return [expr {![llength $from] || [list port $name] in $from || [list clock $clock] in $from}]
}
set exception_reach {}
foreach exception $exceptions {
  set pins [object_pins [concat [dict get $exception through] [dict get $exception to]]]
  lappend exception_reach [ports_reaching $pins]
}

# Reason that a port needs its own path search, or empty
proc search_reason {name arrivals} {
  if {[llength $arrivals] > 1} {
    return "has [llength $arrivals] input delays"
  }
  lassign [lindex $arrivals 0] clock edge
  if {$edge ne "rise"} {
    return "has its input delay on a falling edge"
  }
  if {[dict exists $::reaching_outputs $name]} {
    return "reaches an output"
  }
  if {[dict exists $::reaching_others $name]} {
    set ends [sta::find_fanout_pins [list [sta::get_port_pin [get_ports $name]]] 1 1 0 0 0 0]
    set others [lmap pin $ends {expr {[dict exists $::other_pins [get_full_name $pin]] ? [get_full_name $pin] : [continue]}}]
    return "reaches [lindex $others 0], a check other than a rising-edge register's"
  }
  foreach other $::clocks {
    if {$other ne $clock && [dict exists $::reaching $other $name]} {
      return "reaches registers of $other"
    }
  }
  foreach exception $::exceptions reach $::exception_reach {
    if {![exception_applies $exception $name $clock]} {
      continue
    }
    set targets [concat [dict get $exception through] [dict get $exception to]]
    if {![llength $targets] || [dict exists $reach $name]} {
      return "[dict get $exception kind] from [concat [dict get $exception from]] applies"
    }
  }
  return ""
}

# The port's arrivals at one rise or fall, min or max, each as
# {clock launch_edge required_ps}, the required time empty where infinite
proc port_arrivals {port rise_fall min_max} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set found {}
  set paths [$vertex path_iterator $rise_fall $min_max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge]} {
      error "views_top_timing: cannot read the arrival tag [$path tag] at [get_full_name $port]"
    }
    set required [$path required]
    if {abs($required) > 1e20} {
      set required ""
    } else {
      set required [sta::time_sta_ui $required]
    }
    lappend found [list $clock [expr {$edge eq "^" ? "rise" : "fall"}] $required]
  }
  $paths finish
  return $found
}

# The margin is the Liberty's constraint: the data delay from the port, less
# the clock latency to the register, plus its setup time (or the reverse for
# hold), worst over the registers that the port reaches. With every such
# register a rising-edge one of the input delay's clock, the port's required
# time gives it without a path search:
#   setup margin = launch edge + period - setup uncertainty - max required
#   hold margin = min required - launch edge - hold uncertainty
proc required_margin {arrival min_max} {
  lassign $arrival clock edge required
  if {$required eq ""} {
    return ""
  }
  set launch [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  if {$min_max eq "max"} {
    set period [sta::time_sta_ui [[get_clocks $clock] period]]
    return [expr {$launch + $period - [dict get $::uncertainty $clock setup] - $required}]
  }
  return [expr {$required - $launch - [dict get $::uncertainty $clock hold]}]
}

# Margins by capture clock from a path search from the port, as the bank's
# views take them (scripts/views_bank_timing.tcl)
proc searched_margins {port rise_fall min_max} {
  set margins {}
  set ends [find_timing_paths -${rise_fall}_from $port -path_delay $min_max \
    -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    if {[$path_end is_unconstrained]} {
      continue
    }
    if {[$path_end is_output_delay]} {
      puts "views_top_timing $::corner: [get_full_name $port] $rise_fall reaches output [get_full_name [$path_end pin]], left out of its $min_max figure"
      continue
    }
    set start [lindex [get_property $path_end points] 0]
    if {[get_full_name [get_property $start pin]] ne [get_full_name $port]} {
      error "views_top_timing: a path from [get_full_name $port] starts at [get_full_name [get_property $start pin]]"
    }
    set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - [get_property $start arrival]}]
    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
    set check [sta::time_sta_ui [$path_end margin]]
    if {$min_max eq "max"} {
      set margin [expr {$data - $latency + $check}]
    } else {
      set margin [expr {$latency - $data + $check}]
    }
    set clock [get_name [get_property $path_end endpoint_clock]]
    if {![dict exists $margins $clock] || $margin > [dict get $margins $clock]} {
      dict set margins $clock $margin
    }
  }
  return $margins
}

# Inputs
# Lines are "setup PORT rise VALUE CLOCK", the clock being the capture
# clock of the Liberty arc, or "setup PORT rise none CLOCK".
set table [open $table_file w]
set found 0
set searched {}
set missing {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set port_clock ""
  foreach {check min_max} {setup max hold min} {
    foreach rise_fall {rise fall} {
      set arrivals [port_arrivals $port $rise_fall $min_max]
      set arrival [lindex $arrivals 0]
      if {$arrival ne ""} {
        set port_clock [lindex $arrival 0]
      }
      if {$arrival eq ""} {
        set margins {}
      } elseif {[set reason [search_reason $name $arrivals]] ne ""} {
        dict set searched $name $reason
        set margins [searched_margins $port $rise_fall $min_max]
      } elseif {![dict exists $reaching [lindex $arrival 0] $name]} {
        set margins {}
      } else {
        set margin [required_margin $arrival $min_max]
        set margins [expr {$margin eq "" ? {} : [dict create [lindex $arrival 0] $margin]}]
      }
      if {![dict size $margins]} {
        puts $table "$check $name $rise_fall none [expr {$port_clock eq "" ? "none" : $port_clock}]"
        dict lappend missing $name "$check $rise_fall"
        continue
      }
      dict for {clock margin} $margins {
        puts $table [format "%s %s %s %.3f %s" $check $name $rise_fall $margin $clock]
        incr found
      }
    }
  }
}
dict for {name reason} $searched {
  puts "views_top_timing $corner: $name $reason, so its figures come from a path search"
}
dict for {name checks} $missing {
  puts "views_top_timing $corner: $name has no figure for [join $checks {, }]"
}
puts "views_top_timing $corner: $found setup and hold figures, [dict size $searched] ports by path search, [dict size $missing] ports with a check left without a figure"

# Outputs
# Lines are "clock_to_output PORT rise DELAY LOAD CLOCK". The SDC's load
# stays on each output, so the Liberty side reads its table at the port's
# own capacitance plus that load.
set found 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  foreach rise_fall {rise fall} {
    set ends [find_timing_paths -${rise_fall}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set path_end [lindex $ends 0]
    if {![llength $ends] || [$path_end is_unconstrained]} {
      puts $table "clock_to_output $name $rise_fall none"
      continue
    }
    set start [get_property [lindex [get_property $path_end points] 0] pin]
    if {[$start is_top_level_port]} {
      puts "views_top_timing $corner: $name $rise_fall is reached from input [get_full_name $start], no clock-to-output figure"
      puts $table "clock_to_output $name $rise_fall none"
      continue
    }
    set clock [get_property $path_end startpoint_clock]
    set launch [sta::time_sta_ui [lindex [$clock waveform] 0]]
    set delay [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $launch}]
    puts $table [format "clock_to_output %s %s %.3f %.4f %s" $name $rise_fall $delay $load [get_name $clock]]
    incr found
  }
}
close $table
puts "views_top_timing $corner: $found clock-to-output figures written to $table_file after [expr {[clock seconds] - $start_time}] s"
