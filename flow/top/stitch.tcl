# kaolin_smu scan chains, stitched by location after global placement
source flow/top/views.tcl
read_top_libraries SS
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# The top's own scan pins
# The banks' chains already reach their own scan_in and scan_out bits in
# the netlist. The top's chains take the bits that drive nothing yet, in
# bit order.
set free_pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend free_pins $bit
  }
}
set free_pins [lsort -integer $free_pins]
if {[llength $free_pins] != $::env(SCAN_CHAINS)} {
  error "stitch: [llength $free_pins] free scan pins for $::env(SCAN_CHAINS) chains"
}

# Flops by clock
# A chain never mixes clocks, so no lockup latch is needed.
set flops_by_clock {}
set clocked 0
foreach clock [all_clocks] {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  if {[llength $flops]} {
    lappend flops_by_clock [list [get_name $clock] $flops]
    incr clocked [llength $flops]
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
if {$clocked != $scan_flops} {
  error "stitch: $clocked of $scan_flops scan flops have exactly one clock"
}

# Chains for each clock
# Every clock gets at least one chain and otherwise a share by its flop
# count, the smallest clocks first, so that a small clock such as pclk
# cannot round down to no chain at all. The largest clock takes the rest.
proc flop_count {entry} {
  return [llength [lindex $entry 1]]
}
set flops_by_clock [lsort -command {apply {{a b} {expr {[flop_count $a] - [flop_count $b]}}}} $flops_by_clock]
set chain_count [llength $free_pins]
set chains_left $chain_count
set shares {}
foreach entry [lrange $flops_by_clock 0 end-1] {
  set share [expr {max(1, round(double($chain_count) * [flop_count $entry] / $scan_flops))}]
  lappend shares $share
  incr chains_left -$share
}
lappend shares $chains_left
if {$chains_left < 1} {
  error "stitch: [llength $flops_by_clock] clocks need more than $chain_count chains"
}

# Chain order
# Each clock's flops are cut into bands by height, one band a chain, north
# to south. Along a band the flops go by clock gate, the gates in order of
# their flops' mean x and each gate's flops by location. Neighbours in a
# chain then share their clock path down to the gate, and the early and
# late derates of a shift path's two clock paths part only below it. The
# largest clock is stitched first, so pclk takes the last pin, the one that
# the SDC times on pclk.
source flow/common/chain_order.tcl

set chains {}
foreach entry [lreverse $flops_by_clock] share [lreverse $shares] {
  lassign $entry clock flops
  set flops [by_location y decreasing $flops]
  set first 0
  for {set band 0} {$band < $share} {incr band} {
    set last [expr {($band + 1) * [llength $flops] / $share - 1}]
    lappend chains [list $clock [by_clock_gate [lrange $flops $first $last]]]
    set first [expr {$last + 1}]
  }
}

# Wiring
# Each scan input leaves its tie cell for the scan port or the flop before.
# SDFH has only QN, so the data invert at every flop along a chain.
proc release_pin {iterm} {
  set net [$iterm getNet]
  $iterm disconnect
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set ties {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {![$other isOutputSignal] || ![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
    lappend ties $inst
  }
  foreach inst $ties {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

set chain_file [open $::env(CHAIN_FILE) w]
puts $chain_file "chain clock position instance"
set report [open $::env(BUILD_DIR)/reports/stitch.txt w]
set stitched 0
foreach chain $chains bit $free_pins {
  lassign $chain clock members
  if {[llength $members] > $chain_limit} {
    error "stitch: chain $bit holds [llength $members] flops, more than $chain_limit"
  }
  incr stitched [llength $members]
  set tail [lindex $members end]
  if {[string match *sync*stage1* [$tail getName]]} {
    error "stitch: chain $bit ends on the synchronizer stage [$tail getName]"
  }

  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $source
  }
  set length 0
  set previous {}
  set position 0
  foreach inst $members {
    set scan_pin [$inst findITerm SI]
    release_pin $scan_pin
    $scan_pin connect $source
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts $chain_file "$bit $clock $position [string map {\\ {}} [$inst getName]]"
    set source [[$inst findITerm QN] getNet]
    set previous $inst
    incr position
  }

  # The buffer that held scan_out low now takes the last flop.
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set port_driver {}
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
    error "stitch: scan_out\[$bit\] has no port buffer"
  }
  set buffer_input [$port_driver findITerm A]
  release_pin $buffer_input
  $buffer_input connect $source

  puts $report [format "chain %3d %-8s %3d flops, %.0f um between flops" $bit $clock [llength $members] \
    [expr {$length / double([$block getDbUnitsPerMicron])}]]
}
close $chain_file

if {$stitched != $scan_flops} {
  error "stitch: $stitched of $scan_flops scan flops are on a chain"
}
puts $report "flops $scan_flops in $chain_count chains"
close $report

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
