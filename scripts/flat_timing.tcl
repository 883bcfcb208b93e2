# Flat timing of kaolin_smu with its eight banks linked as modules, one corner a session

# Verdict
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "FLAT FAIL $::corner: [llength $::failures] failure(s), [elapsed]"
    exit 1
  }
  puts "FLAT PASS $::corner, [elapsed]"
  exit 0
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
    finish
  }
  set path $::env($variable)
  if {![file readable $path]} {
    fail "$variable: $path is missing"
    finish
  }
  return $path
}

# Corner and limits
set start [clock seconds]
set corner $::env(FLAT_CORNER)
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
  finish
}
if {![info exists ::env(SIGNOFF_CORNER)] || $::env(SIGNOFF_CORNER) ne $corner} {
  fail "SIGNOFF_CORNER must be $corner, so that the grade applies this corner's derates"
  finish
}
set skew_limit 100.0
set insertion_limit 595.0
set out $::env(FLAT_OUT)
file mkdir $out

# Inputs
set top_netlist [input_file FLAT_TOP_NETLIST]
set bank_netlist [input_file FLAT_BANK_NETLIST]
set bank_spef [input_file FLAT_BANK_SPEF]
set top_spef ""
if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
  set top_spef [input_file FLAT_TOP_SPEF]
}
set estimate [expr {$top_spef eq ""}]
set extra_sdc ""
if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
  set extra_sdc [input_file FLAT_EXTRA_SDC]
}
puts "corner $corner"
puts "top: $top_netlist, [expr {$estimate ? {no parasitics} : $top_spef}]"
puts "bank: $bank_netlist, $bank_spef"
if {$estimate} {
  puts "ESTIMATE: the top has no parasitics"
}

# Libraries
# The register file stays a macro by its Liberty. The bank's own Liberty is
# not read, so that smu_bank links as the module from its netlist. The kit's
# reader is not used because its message filter is an OpenROAD command.
source flow/common/kit.tcl
foreach lib [concat [kit_libs $corner LVT] [kit_libs $corner SLVT] [kit_macro_libs]] {
  read_liberty $lib
}

# Netlists
read_verilog $top_netlist
read_verilog $bank_netlist
link_design kaolin_smu

# Link check
# Taps and fill have no Liberty and no pins, so they count as physical cells.
set banks {}
for {set index 0} {$index < 8} {incr index} {
  set bank [sta::find_instance u_bank$index]
  if {$bank eq "NULL" || $bank eq ""} {
    fail "u_bank$index is not in $top_netlist"
  } elseif {[$bank is_leaf]} {
    fail "u_bank$index linked as a leaf cell, not as the module smu_bank"
  } else {
    lappend banks u_bank$index
  }
}
set black_boxes 0
set physical 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] ne "NULL"} continue
  set pins [$inst pin_iterator]
  set connected [$pins has_next]
  $pins finish
  if {$connected} {
    incr black_boxes
  } else {
    incr physical
  }
}
if {$black_boxes} {
  fail "$black_boxes leaf instances have no Liberty cell"
}
if {[llength $banks] != 8 || $black_boxes} {
  finish
}
puts [format "linked: %d leaf instances (%d physical only), 8 banks, %s" \
  [llength [sta::network_leaf_instances]] $physical [elapsed]]

# Parasitics
# The top goes first. A bank's port nets then join the top nets' networks at
# the bank pins, which both files name.
if {!$estimate} {
  read_spef $top_spef
}
foreach bank $banks {
  read_spef -path $bank $bank_spef
}
puts "parasitics read, [elapsed]"

# Annotation report
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file [open $out/annotation.txt w]
puts $annotation_file $annotation
close $annotation_file
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "annotation report not understood ($out/annotation.txt)"
  finish
}

# Unannotated pins
# Drivers stand one space in, and the missing loads of a partly annotated
# driver two spaces in. An output that drives no load (the tree's dummy
# loads, spare tie outputs) has no wire to annotate. Without top parasitics
# a net through a bank pin lacks its top part, so there only a missing pin
# inside one bank counts.
proc drives_load {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return 1
  }
  set net [$pin net]
  return [expr {$net ne "NULL" && $net ne "" && [llength [sta::net_load_pins $net]]}]
}

set bank_missing 0
set top_missing 0
set unloaded 0
set names 0
set section none
set missing_file [open $out/missing.txt w]
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    incr names
    set driver_level top
    regexp {^(u_bank[0-7])/} $driver -> driver_level
    if {$section ne "unannotated" || ($driver_level eq "top" && $estimate)} continue
    if {![drives_load $driver]} {
      incr unloaded
    } elseif {$driver_level eq "top"} {
      incr top_missing
      puts $missing_file "driver $driver"
    } else {
      incr bank_missing
      puts $missing_file "driver $driver"
    }
  } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
    set load_level top
    regexp {^(u_bank[0-7])/} $load -> load_level
    if {$load_level ne "top" && $load_level eq $driver_level} {
      incr bank_missing
      puts $missing_file "load $load of $driver"
    } elseif {!$estimate} {
      incr top_missing
      puts $missing_file "load $load of $driver"
    }
  }
}
close $missing_file
puts "annotation: $unannotated unannotated and $partial partially annotated drivers ($unloaded without a load), $bank_missing pins missing inside banks, $top_missing on top nets, [elapsed]"
if {$names != $unannotated + $partial} {
  fail "annotation report lists $names drivers for [expr {$unannotated + $partial}] counted ($out/annotation.txt)"
}
if {$bank_missing} {
  fail "$bank_missing pins inside banks without parasitics ($out/missing.txt)"
}
if {$top_missing && !$estimate} {
  fail "$top_missing top pins without parasitics ($out/missing.txt)"
}
# Timing on nets without parasitics says little, so the session ends here.
if {[llength $failures]} {
  finish
}

# Constraints
# The tree is built, so the port budgets refer to the mean clock arrival.
# The sign-off links each bank as its Liberty view, and at_mean_arrival
# leaves hardened blocks out of that mean, so there it counts only the top's
# registers. In sta it would count the banks' own registers as well and pick
# an earlier reference (by 11.6 ps at aged SS on top-22). The register
# search therefore skips the banks while the SDC is read.
rename ::sta::all_registers ::sta::all_registers_with_banks
proc ::sta::all_registers {args} {
  set found {}
  foreach object [all_registers_with_banks {*}$args] {
    if {![regexp {^u_bank[0-7]/} [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}

set ::clock_tree_built 1
read_sdc constraints/kaolin_smu.sdc
if {$extra_sdc ne ""} {
  puts "extra constraints: $extra_sdc"
  read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]

# Port reference
foreach clock {clk_core pclk} {
  set reference [lindex [at_mean_arrival $clock] 3]
  set name [get_full_name $reference]
  set latency [expr {([get_property $reference arrival_max_rise] + [get_property $reference arrival_min_rise]) / 2}]
  puts [format "port reference %s: %s, %.1f ps" $clock $name $latency]
  if {[regexp {^u_bank[0-7]/} $name]} {
    fail "port reference of $clock inside a bank ($name)"
  }
}
rename ::sta::all_registers {}
rename ::sta::all_registers_with_banks ::sta::all_registers
puts "constraints read, [elapsed]"

# Clock sinks
# Clock gates are part of the tree and are left out. The register file's
# write clock is no register clock in its Liberty, so the macro pins are
# found by their ports. The macros are clocked early on purpose, so they
# count in the insertion delay but not in the skew.
set levels [concat top $banks]
foreach level $levels {
  set flops($level) {}
  set macros($level) {}
}
set missing_arrivals 0

proc add_sink {pin kind} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]
      || abs($late) > 1e9 || abs($early) > 1e9} {
    incr ::missing_arrivals
    return
  }
  set name [get_full_name $pin]
  set level top
  regexp {^(u_bank[0-7])/} $name -> level
  lappend ::${kind}($level) [list $late $early $name]
}

foreach pin [all_registers -clock clk_core -clock_pins] {
  set master [[[$pin instance] liberty_cell] name]
  if {[string match ICG* $master] || $master in $macro_names} continue
  add_sink $pin flops
}
foreach name $macro_names {
  foreach cell [get_cells -quiet -filter "ref_name == $name" {* u_bank*/*}] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property [$pin liberty_port] is_clock]} {
        add_sink $pin macros
      }
    }
  }
}
if {$missing_arrivals} {
  fail "$missing_arrivals clk_core clock pins have no arrival"
}

proc spread {entries field} {
  set values [lmap entry $entries {lindex $entry $field}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A bank's root is the earliest cell input on its clk_core net, just inside
# the bank pin. From there on the latency is the bank's own.
proc root_arrival {bank} {
  set arrivals {}
  foreach pin [get_pins -quiet -of_objects [get_nets $bank/clk_core]] {
    if {[$pin is_hierarchical] || [sta::pin_direction $pin] ne "input"} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {![llength $arrivals]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# Arrivals by level
set clock_report [open $out/clock.txt w]
set header [format "%-8s %6s %7s %9s %9s %9s %9s %9s %6s %9s %9s" \
  level flops root late_min late_max late_own early_min early_max macros macro_min macro_max]
puts $clock_report $header
puts $header
set all_flops {}
set all_macros {}
foreach level $levels {
  if {![llength $flops($level)]} {
    fail "no clk_core flops found in $level"
    continue
  }
  lassign [spread $flops($level) 0] late_min late_max
  lassign [spread $flops($level) 1] early_min early_max
  set root -
  set own -
  if {$level ne "top"} {
    set root [root_arrival $level]
    if {$root eq ""} {
      fail "no clock root found in $level"
      set root -
    } else {
      set own [format %.1f [expr {$late_max - $root}]]
      set root [format %.1f $root]
    }
  }
  set macro_min -
  set macro_max -
  if {[llength $macros($level)]} {
    lassign [spread $macros($level) 0] macro_min macro_max
    set macro_min [format %.1f $macro_min]
    set macro_max [format %.1f $macro_max]
  }
  set row [format "%-8s %6d %7s %9.1f %9.1f %9s %9.1f %9.1f %6d %9s %9s" $level [llength $flops($level)] \
    $root $late_min $late_max $own $early_min $early_max [llength $macros($level)] $macro_min $macro_max]
  puts $clock_report $row
  puts $row
  lappend all_flops {*}$flops($level)
  lappend all_macros {*}$macros($level)
}

# Skew is the spread of the flops' clock arrivals, late and early separately,
# with the grade's derates. Insertion is the latest late arrival at any sink.
if {[llength $all_flops]} {
  set by_late [lsort -real -index 0 $all_flops]
  set by_early [lsort -real -index 1 $all_flops]
  set late_skew [expr {[lindex $by_late end 0] - [lindex $by_late 0 0]}]
  set early_skew [expr {[lindex $by_early end 1] - [lindex $by_early 0 1]}]
  set sinks [lsort -real -index 0 [concat $all_flops $all_macros]]
  set insertion [lindex $sinks end 0]
  puts $clock_report ""
  puts $clock_report "earliest late arrival   [lindex $by_late 0 0] at [lindex $by_late 0 2]"
  puts $clock_report "latest late arrival     [lindex $by_late end 0] at [lindex $by_late end 2]"
  puts $clock_report "earliest early arrival  [lindex $by_early 0 1] at [lindex $by_early 0 2]"
  puts $clock_report "latest early arrival    [lindex $by_early end 1] at [lindex $by_early end 2]"
  puts $clock_report "insertion (latest sink) $insertion at [lindex $sinks end 2]"
  puts [format "clock %s: %d flops, %d macro pins, skew %.1f ps late and %.1f ps early, insertion %.1f ps, %s" \
    $corner [llength $all_flops] [llength $all_macros] $late_skew $early_skew $insertion [elapsed]]
  if {$corner eq "SS"} {
    if {$late_skew > $skew_limit || $early_skew > $skew_limit} {
      fail [format "clock skew across the hierarchy %.1f ps late and %.1f ps early, limit %.0f ps" \
        $late_skew $early_skew $skew_limit]
    }
    if {$insertion > $insertion_limit} {
      fail [format "insertion delay %.1f ps at %s, limit %.0f ps" $insertion [lindex $sinks end 2] $insertion_limit]
    }
  }
}
close $clock_report

# Path classes
# A path that passes a bank pin crosses the boundary, and those come from a
# search through the bank pins. The worst inside a bank and at the top are
# read from each endpoint's worst path, so one of them can stand behind a
# worse crossing path to the same endpoint. A path's pins run from the
# endpoint back through the launching clock, so the list is cut at the
# startpoint.
proc path_levels {path_end} {
  set found {}
  set pins [[$path_end path] pins]
  set start [lsearch -exact $pins [get_property $path_end startpoint]]
  if {$start >= 0} {
    set pins [lrange $pins 0 $start]
  }
  foreach pin $pins {
    set level top
    regexp {^(u_bank[0-7])/} [get_full_name $pin] -> level
    if {$level ni $found} {
      lappend found $level
    }
  }
  return $found
}

# A search frees the path ends of the one before, so each path is reported
# before the next search.
proc report_class {check class path_end} {
  set slack [get_property $path_end slack]
  puts [format "%s %s %-8s slack %7.1f ps  %s -> %s" $check $::corner $class $slack \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  sta::redirect_file_append_begin $::out/paths.txt
  sta::report_line "$check $::corner, worst path $class"
  sta::report_path_end $path_end
  sta::redirect_file_end
}

# Setup and hold
close [open $out/paths.txt w]
set boundary [get_pins u_bank*/*]
foreach {check min_max} {setup max hold min} {
  set path_ends [find_timing_paths -path_delay $min_max -sort_by_slack \
    -group_path_count 10000000 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    fail "$check $corner: no constrained path"
    continue
  }
  set worst_slack [get_property [lindex $path_ends 0] slack]
  set violations 0
  foreach path_end $path_ends {
    if {[get_property $path_end slack] >= 0} break
    incr violations
  }
  puts [format "%s %s worst slack %.1f ps, %d of %d endpoints below zero, %s" \
    $check $corner $worst_slack $violations [llength $path_ends] [elapsed]]
  if {$worst_slack < 0} {
    fail [format "%s %s worst slack %.1f ps" $check $corner $worst_slack]
  }

  set wanted {bank top}
  foreach path_end $path_ends {
    set start_level top
    set end_level top
    regexp {^(u_bank[0-7])/} [get_full_name [get_property $path_end startpoint]] -> start_level
    regexp {^(u_bank[0-7])/} [get_full_name [get_property $path_end endpoint]] -> end_level
    if {$start_level ne $end_level} continue
    set class [expr {$start_level eq "top" ? "top" : "bank"}]
    if {$class ni $wanted || [llength [path_levels $path_end]] != 1} continue
    report_class $check $class $path_end
    set wanted [lsearch -all -inline -not -exact $wanted $class]
    if {![llength $wanted]} break
  }
  foreach class $wanted {
    puts "$check $corner $class: no constrained path"
  }

  set crossing [find_timing_paths -path_delay $min_max -sort_by_slack -through $boundary -group_path_count 1]
  if {[llength $crossing]} {
    report_class $check crossing [lindex $crossing 0]
  } else {
    fail "$check $corner crossing: no path through a bank pin"
  }
  puts "$check $corner paths reported, [elapsed]"
}

finish
