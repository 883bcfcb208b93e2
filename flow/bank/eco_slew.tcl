# smu_bank ECO: drivers of nets that the repair left over the slew limit go up one drive step
source flow/common/kit.tcl
source flow/common/corners.tcl
source flow/common/reports.tcl
source flow/common/hold.tcl
read_repair_corners
read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $rc_script

set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD_DIR)/reports
set report_prefix eco_slew
set_dont_use $dont_use_cells
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

read_spef -corner slow $::env(SPEF_FILE)
read_spef -corner fast $::env(SPEF_FILE)

# Pins near the limit
# The route after the resizing moves other pins' slews by a little: in run
# trunk-5 two pins went from under the limit to 0.6 ps over it. Pins within
# SLEW_ECO_MARGIN of the data limit are taken as well, under a limit that
# is lowered for this report only.
set_max_transition [expr {$::env(DATA_SLEW_LIMIT) - $::env(SLEW_ECO_MARGIN)}] [current_design]
sta::with_output_to_variable violators {
  report_check_types -max_slew -violators -digits 1
}
set_max_transition $::env(DATA_SLEW_LIMIT) [current_design]
set report [open $reports/${report_prefix}_before.txt w]
puts $report $violators
close $report

remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set moved {}
global_route -start_incremental

# Drivers one step up
# repair_design finds these but leaves them, for example an INVx1 that
# drives an output port 22 um away. The driver of each net with a pin over
# the limit takes the next drive strength of its own cell type and Vt.
proc driver_of {pin_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $pin_name]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc next_strength {master_name} {
  if {![regexp {^(.*x)([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> family strength flavour]} {
    return {}
  }
  set stronger {}
  foreach cell [get_lib_cells -quiet */${family}*${flavour}] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $family](\[0-9\]+)$flavour\$" $name -> other] && $other > $strength &&
        ![get_property $cell dont_use]} {
      lappend stronger [list $other $name]
    }
  }
  return [lindex [lsort -integer -index 0 $stronger] 0 1]
}

set upsized {}
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violators] {
  set driver [driver_of $pin_name]
  if {$driver eq "NULL" || [dict exists $upsized [$driver getName]]} {
    continue
  }
  set stronger [next_strength [[$driver getMaster] getName]]
  if {$stronger eq ""} {
    puts "eco: no stronger cell for [$driver getName] ([[$driver getMaster] getName])"
    continue
  }
  $driver swapMaster [$db findMaster $stronger]
  dict set upsized [$driver getName] $stronger
}
puts "eco: [dict size $upsized] drivers up one step: $upsized"

source flow/bank/eco_route.tcl
