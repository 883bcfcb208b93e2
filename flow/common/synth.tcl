# Synthesis of one level to ASAP7 LVT cells
yosys -import
source flow/common/kit.tcl

set design $::env(DESIGN)
set out_dir $::env(BUILD_DIR)
file mkdir $out_dir/reports

# Libraries
set cell_libs [kit_libs SS LVT]
set seq_lib [lindex $cell_libs end]
set logic_libs [lrange $cell_libs 0 end-1]
foreach lib [concat $cell_libs [kit_macro_libs]] {
  read_liberty -lib $lib
}

# Elaboration
read_slang --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design
synth -top $design -flatten -noabc
opt_clean -purge

# Register names
# Every flop is named after the register bit that it holds (u_pipeline.exe_opa[5]_reg),
# so that equivalence and scan reports can match RTL and netlist by name.
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Flops
# DFFHQx4 has Q but no scan twin, so flops map to DFFHQN with an inverter,
# which the scan step later swaps for SDFH.
set flop_dont_use {}
foreach pattern [concat $dont_use_cells {SDF* ICG* ASYNC*}] {
  lappend flop_dont_use -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt

# Logic
# No adder map is given, so ABC maps the carry chains from plain gates.
# ABC's stock script folded the bank's prefix adders and comparators back
# into long AO221 and OA211 chains (969 ps by its own timing). One round of
# SOP balancing before the final mapping gave 667 ps for 4% more area.
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 4.0"
close $constr
set abc_libs {}
foreach lib $logic_libs {
  lappend abc_libs -liberty $lib
}
set abc_dont_use {}
foreach pattern $dont_use_cells {
  lappend abc_dont_use -dont_use $pattern
}
set delay $::env(CLOCK_PERIOD_PS)
set abc_script "+&get,-n;&st;&dch;&nf,-D,$delay;&st;&syn2;&if,-g,-K,6;&synch2;&nf,-D,$delay;&put;"
append abc_script "buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c;stime,-p"
abc -D $delay -constr $constr_file -script $abc_script {*}$abc_libs {*}$abc_dont_use
opt_clean -purge

# Ties and buffers
setundef -zero
splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

# Netlist
file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_verilog -noexpr -noattr -nohex -nodec $::env(STAGE_OUTPUT)

# Reports
set stat_args {}
foreach lib [concat $cell_libs [kit_macro_libs]] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_args

proc count_cells {pattern} {
  set text [tee -q -s result.string select -count $pattern]
  regexp {(\d+) objects} $text -> count
  return $count
}

set cells [count_cells t:*]
set macros [count_cells [join [lmap name $macro_names {string cat t:$name}] " "]]
set flops [count_cells t:DFF*]
set clock_gates [count_cells t:ICG*]
set buffers [count_cells t:BUF*]
set ties [count_cells t:TIE*]
set stat_file [open $out_dir/reports/synth_stat.txt]
regexp {Chip area for module[^:]*:\s*([0-9.]+)} [read $stat_file] -> area
close $stat_file

set summary [open $out_dir/reports/synth_summary.txt w]
puts $summary "design $design"
puts $summary "cells $cells"
puts $summary "cells_without_buffers_ties [expr {$cells - $buffers - $ties}]"
puts $summary "macros $macros"
puts $summary "flops $flops"
puts $summary "clock_gates $clock_gates"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "area_um2 $area"
close $summary
