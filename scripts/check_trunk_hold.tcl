# Self-test of the trunk hold (flow/common/trunk_hold.tcl) on a placed database
# Usage: DATABASE=build/bank/place/smu_bank.odb openroad -exit scripts/check_trunk_hold.tcl
#
# A wire of three segments, two vias and a patch is drawn on the clock
# port's net.
# The hold must copy every shape into special wiring, mark the net special
# and take the wire off it; the release must restore the same wire and
# leave no special wiring. Then the bad input: a net that is given another
# wire while it is held, as the router's write-back would do, must stop the
# release with an error.
source flow/common/trunk_hold.tcl
if {![file readable $::env(DATABASE)]} {
  error "check_trunk_hold: $::env(DATABASE) is missing"
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [[$block findBTerm clk_core] getNet]
if {$net eq "NULL" || [$net getWire] ne "NULL" || [$net isSpecial]} {
  error "check_trunk_hold: the clock port's net is missing, routed or special"
}

# a wire: M5 up, via to M6, M6 across, via back to M5, M5 up, and a
# patch on M5 at its end
proc draw {net} {
  set tech [ord::get_db_tech]
  set via56 ""
  foreach via [$tech getVias] {
    if {[[$via getBottomLayer] getName] eq "M5" && [[$via getTopLayer] getName] eq "M6"} {
      set via56 $via
      break
    }
  }
  if {$via56 eq ""} {
    error "check_trunk_hold: no M5 to M6 via in the technology"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer M5] ROUTED
  $encoder addPoint 10000 10000
  $encoder addPoint 10000 12000
  $encoder addTechVia $via56
  $encoder addPoint 14000 12000
  $encoder addTechVia $via56
  $encoder addPoint 14000 15000
  $encoder newPath [$tech findLayer M5] ROUTED
  $encoder addPoint 14000 15000
  $encoder addRect -12 -60 12 60
  $encoder end
  return $wire
}

draw $net
set print [trunk_wire_print [$net getWire]]
set shapes [llength $print]
if {$shapes != 6 || [llength [trunk_wire_patches [$net getWire]]] != 1} {
  error "check_trunk_hold: the drawn wire has $shapes shapes, not 6 with one patch"
}

# hold
if {[trunk_hold [list $net]] != 1} {
  error "check_trunk_hold: the hold did not take the net"
}
set boxes 0
foreach swire [$net getSWires] {
  incr boxes [llength [$swire getWires]]
}
if {![$net isSpecial] || [$net getWire] ne "NULL" || $boxes != $shapes} {
  error "check_trunk_hold: held net: special [$net isSpecial], wire [$net getWire], $boxes special shapes for $shapes"
}
puts "check_trunk_hold: held, $boxes special shapes, the net special and without its wire"

# release
if {[trunk_release] != 1} {
  error "check_trunk_hold: the release did not return the net"
}
if {[$net isSpecial] || [llength [$net getSWires]] || [$net getWire] eq "NULL" ||
    [trunk_wire_print [$net getWire]] ne $print} {
  error "check_trunk_hold: released net is not as it was before the hold"
}
puts "check_trunk_hold: released, the wire as drawn and no special wiring"

# bad input: a wire given to the net while it is held
trunk_hold [list $net]
draw $net
if {![catch {trunk_release} message]} {
  error "check_trunk_hold: the release passed a net that was given a wire while it was held"
}
puts "check_trunk_hold: on a net given a wire while held, the release stops: $message"
puts "check_trunk_hold passed"
