# Port figures of the routed bank in flat timing, one corner a session, for the Liberty comparison

source flow/common/kit.tcl
set corner $::env(SIGNOFF_CORNER)
set netlist $::env(BANK_NETLIST)
set spef $::env(BANK_SPEF)
set table_file $::env(FLAT_TABLE)
foreach path [list $netlist $spef $::env(BANK_SDC)] {
  if {![file readable $path] || [file size $path] == 0} {
    error "views_bank_timing: $path is missing or empty"
  }
}

# Libraries and netlist
# The kit's reader is not used because its message filter is an OpenROAD command.
foreach lib [concat [kit_libs $corner LVT] [kit_libs $corner SLVT] [kit_macro_libs]] {
  read_liberty $lib
}
read_verilog $netlist
link_design smu_bank
read_spef $spef

# Constraints as the views are written
set ::sdc_port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC)

# The SDC's loads come after the first parasitics, which OpenSTA then times
# wrongly until the SPEF is read again.
read_spef $spef

set clock [get_clocks clk_core]
set launch_edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
puts "views_bank_timing $corner: $netlist, $spef, [llength [all_inputs -no_clocks]] inputs, [llength [all_outputs]] outputs"

# A margin is the Liberty's constraint: the data delay from the port, less
# the clock latency to the register, plus its setup time (or the reverse for
# hold). The worst over all registers that the port reaches is kept.
proc input_margin {port rise_fall min_max} {
  set worst ""
  set ends [find_timing_paths -${rise_fall}_from $port -path_delay $min_max \
    -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    if {[$path_end is_unconstrained] || [$path_end is_output_delay]} {
      continue
    }
    set start [lindex [get_property $path_end points] 0]
    if {[get_full_name [get_property $start pin]] ne [get_full_name $port]} {
      error "views_bank_timing: a path from [get_full_name $port] starts at [get_full_name [get_property $start pin]]"
    }
    set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - [get_property $start arrival]}]
    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
    set check [sta::time_sta_ui [$path_end margin]]
    if {$min_max eq "max"} {
      set margin [expr {$data - $latency + $check}]
    } else {
      set margin [expr {$latency - $data + $check}]
    }
    if {$worst eq "" || $margin > $worst} {
      set worst $margin
    }
  }
  return $worst
}

# Inputs
set table [open $table_file w]
set found 0
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach {check min_max} {setup max hold min} {
    foreach rise_fall {rise fall} {
      set margin [input_margin $port $rise_fall $min_max]
      if {$margin eq ""} {
        puts $table "$check $name $rise_fall none"
      } else {
        puts $table [format "%s %s %s %.3f" $check $name $rise_fall $margin]
        incr found
      }
    }
  }
}
puts "views_bank_timing $corner: $found setup and hold figures"

# Outputs
# The SDC's load stays on each output, so the Liberty side reads its table
# at the port's own capacitance plus that load.
set found 0
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  foreach rise_fall {rise fall} {
    set ends [find_timing_paths -${rise_fall}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set path_end [lindex $ends 0]
    if {![llength $ends] || [$path_end is_unconstrained] || [get_name [get_property $path_end startpoint_clock]] ne "clk_core"} {
      puts $table "clock_to_output $name $rise_fall none"
      continue
    }
    set delay [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $launch_edge}]
    puts $table [format "clock_to_output %s %s %.3f %.4f" $name $rise_fall $delay $load]
    incr found
  }
}
close $table
puts "views_bank_timing $corner: $found clock-to-output figures written to $table_file"
