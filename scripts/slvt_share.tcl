# SLVT share of a placed or routed level, against the specification's 32%
# Usage: openroad -exit scripts/slvt_share.tcl, with DATABASE and optionally
# SLVT_LIMIT_PCT in the environment

set limit 32.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set limit $::env(SLVT_LIMIT_PCT)
}

read_db $::env(DATABASE)

# count standard cells by flavour
# Taps, fill and macros carry no logic, so they count in neither share.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "SLVT FAIL: no standard cells in $::env(DATABASE)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set line [format "SLVT share %.2f%% (%d of %d cells), limit %.1f%%" $share $slvt $cells $limit]
if {$share > $limit} {
  puts "SLVT FAIL: $line"
  exit 1
}
puts "SLVT PASS: $line"
