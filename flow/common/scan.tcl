# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt
source flow/common/kit.tcl
read_kit_libraries SS
read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan inputs stay low until the chains are stitched after global placement.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_lo]
set scan_tie [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $scan_tie

# The scan flop has two more pins, so odb cannot swap the master in place:
# each flop is rebuilt under its own name with its D, CLK and QN nets.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $name"
  }
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} net $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_tie
}
set swapped [llength $flops]

# Every constant pin gets its own tie cell, the scan inputs as well as the
# macros' write masks. The chain stitch later replaces each scan tie by a
# wire from the flop before.
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
global_connect

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
set report [open $::env(BUILD_DIR)/reports/scan.txt w]
puts $report "scan flops $swapped"
puts $report "plain flops left $plain"
puts $report "chains $::env(SCAN_CHAINS)"
puts $report [format "flops a chain %.1f" [expr {double($swapped) / $::env(SCAN_CHAINS)}]]
close $report
if {$plain} {
  error "scan: $plain flops have no scan twin"
}

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
