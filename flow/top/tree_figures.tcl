# Clock tree figures of the top, with the banks' own insertion from their views
source flow/common/reports.tcl

# Register clock pins of the top's own flops, by clock
proc hub_clock_pins {clock_name} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock_name] -edge_triggered -cells] \
                 -filter "is_register_clock"] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc bank_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk_core]
    }
  }
  return [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins]
}

# The bank's clock tree paths (ps) in its view of one corner, as
# {min_rise min_fall max_rise max_fall}
proc bank_tree_paths {corner} {
  set file [open $::bank_views/smu_bank_$corner.lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk_core")} $text]
  if {$start < 0} {
    error "tree figures: no clk_core pin in the bank's $corner view"
  }
  set body [string range $text $start [expr {[string first {pin(} $text [expr {$start + 1}]] - 1}]]
  set paths {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $body]
    if {$at < 0} {
      error "tree figures: no $kind on clk_core in the bank's $corner view"
    }
    lassign [regexp -all -inline -start $at {values\("([-0-9.]+)"\)} $body] - rise - fall
    lappend paths $rise $fall
  }
  return $paths
}

# The bank's own clock arrival at its flops (ps) at the slow or fast corner,
# as {mean min max}
proc bank_insertion {corner} {
  return $::env(BANK_INSERTION_[string toupper $corner])
}

# Arrivals are late at aged SS and early at FF. A bank's flops lie at its
# pin's arrival plus the bank's own insertion. Skew spans the hub's flops
# and every bank's flops together.
proc write_tree_figures {file} {
  set hub_pins [hub_clock_pins clk_core]
  set banks [bank_clock_pins]
  set apb_pins [hub_clock_pins pclk]
  set report [open $file w]
  puts $report [format "%-6s %-22s %8s %8s %8s %8s" corner sinks mean min max spread]
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    lassign [bank_insertion $corner] inside_mean inside_min inside_max
    set hub [lmap pin $hub_pins {get_property $pin $property}]
    set pins [lmap pin $banks {get_property $pin $property}]
    set apb [lmap pin $apb_pins {get_property $pin $property}]
    set bank_low [expr {[tcl::mathfunc::min {*}$pins] + $inside_min}]
    set bank_high [expr {[tcl::mathfunc::max {*}$pins] + $inside_max}]
    set bank_mean [expr {[mean $pins] + $inside_mean}]
    foreach {label values} [list "hub flops (clk_core)" $hub "bank clock pins" $pins "pclk flops" $apb] {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $report [format "%-6s %-22s %8.1f %8.1f %8.1f %8.1f" $corner $label [mean $values] $low $high [expr {$high - $low}]]
    }
    puts $report [format "%-6s %-22s %8.1f %8.1f %8.1f %8.1f" $corner "bank flops" $bank_mean $bank_low $bank_high \
      [expr {$bank_high - $bank_low}]]
    set low [expr {min([tcl::mathfunc::min {*}$hub], $bank_low)}]
    set high [expr {max([tcl::mathfunc::max {*}$hub], $bank_high)}]
    puts $report [format "%-6s skew across the hierarchy %.1f ps, insertion %.1f ps, hub less bank flops %.1f ps" \
      $corner [expr {$high - $low}] $high [expr {[mean $hub] - $bank_mean}]]
  }
  foreach pin $banks {
    puts $report [format "%-18s late %6.1f  early %6.1f" [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  puts $report "bank's own insertion, slow {[bank_insertion slow]} fast {[bank_insertion fast]} (mean, min, max)"
  puts $report "bank view clock tree paths, SS {[bank_tree_paths SS]} FF {[bank_tree_paths FF]} (min rise, min fall, max rise, max fall)"
  puts $report "hub flops [llength $hub_pins], pclk flops [llength $apb_pins], banks [llength $banks]"
  close $report
}

# Worst paths, those from scan_en apart from the rest: the sign-off holds
# scan_en by case analysis in both modes, so only the others reach it.
proc write_worst_paths {file} {
  set scan_starts [get_ports scan_en]
  set function_starts [concat [all_registers -clock_pins] [get_pins u_bank*/clk_core] \
    [get_ports -filter "direction == input" {pipe* psel penable pwrite paddr* pwdata* rst_n presetn scan_in*}]]
  set report [open $file w]
  foreach {kind starts} [list scan_en $scan_starts other $function_starts] {
    foreach delay {max min} {
      set paths [find_timing_paths -from $starts -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
      foreach path $paths {
        puts $report [format "%-8s %s %8.1f ps  %s -> %s" $kind [expr {$delay eq "max" ? "setup" : "hold "}] \
          [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $report
}
