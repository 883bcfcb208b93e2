# Scan chains stitched by location after global placement
source flow/common/kit.tcl
read_kit_libraries SS
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set chain_limit $::env(SCAN_CHAIN_LIMIT)

# Flops by clock
# A chain never mixes clocks, so no lockup latch is needed. Each clock gets
# a share of the chains by its flop count.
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
    dict set flops_by_clock [get_name $clock] $flops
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

# Chain order
# Each clock's flops are cut into bands by height, one band a chain, north
# to south. Along a band the flops go by clock gate, so that neighbours in a
# chain share their clock path down to the gate. Ordered by location alone,
# neighbours hung on different gates, and the derates of their two clock
# paths made most of the bank's hold buffers, on scan inputs (run bank-4).
source flow/common/chain_order.tcl

set chains {}
set clocks_left [dict size $flops_by_clock]
set chains_left $chain_count
dict for {clock flops} $flops_by_clock {
  set share [expr {$clocks_left == 1 ? $chains_left : max(1, round(double($chain_count) * [llength $flops] / $scan_flops))}]
  incr chains_left -$share
  incr clocks_left -1
  set flops [by_location y decreasing $flops]
  set first 0
  for {set band 0} {$band < $share} {incr band} {
    set last [expr {($band + 1) * [llength $flops] / $share - 1}]
    lappend chains [list $clock [by_clock_gate [lrange $flops $first $last]]]
    set first [expr {$last + 1}]
  }
}
if {$chains_left != 0} {
  error "stitch: the clocks need [expr {$chain_count - $chains_left}] chains, $chain_count planned"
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
set index 0
foreach chain $chains {
  lassign $chain clock members
  if {[llength $members] > $chain_limit} {
    error "stitch: chain $index holds [llength $members] flops, more than $chain_limit"
  }
  set tail [lindex $members end]
  if {[string match *sync*stage1* [$tail getName]]} {
    error "stitch: chain $index ends on the synchronizer stage [$tail getName]"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "scan_in\[$index\]"]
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
    puts $chain_file "$index $clock $position [string map {\\ {}} [$inst getName]]"
    set source [[$inst findITerm QN] getNet]
    set previous $inst
    incr position
  }

  # The port buffer that held scan_out low now takes the last flop.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set port_driver {}
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
    error "stitch: scan_out\[$index\] has no port buffer"
  }
  set buffer_input [$port_driver findITerm A]
  release_pin $buffer_input
  $buffer_input connect $source

  puts $report [format "chain %2d %s %3d flops, %.0f um between flops" $index $clock [llength $members] \
    [expr {$length / double([$block getDbUnitsPerMicron])}]]
  incr index
}
close $chain_file

puts $report "flops $scan_flops in $index chains"
close $report

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
