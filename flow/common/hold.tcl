# Hold repair and hold figures as sign-off judges them

# Sign-off times hold at FF on fresh cells (late cell derate 1.05) and at SS
# on aged ones (1.134). A repair session with both corners has one set of
# derates, the aged one, which made the fast corner's capture clocks 8% late
# and repaired hold there against a view that sign-off never takes. For hold
# repair the clock cells' late derate is set to the fresh figure, which gives
# the fast corner exactly its sign-off view. The slow corner then reads up to
# 19 ps optimistic, so the clock tree stage repairs its hold once more in a
# session of its own (flow/common/hold_slow.tcl).
set aged_clock_derate 1.134
set fresh_clock_derate 1.05

proc repair_hold_fresh {margin} {
  set_timing_derate -clock -cell_delay -late $::fresh_clock_derate
  repair_timing -hold -hold_margin $margin -verbose
  set_timing_derate -clock -cell_delay -late $::aged_clock_derate
}

# Worst hold slack of each corner under its own derates, and the lower one
proc report_hold {file} {
  set slacks {}
  foreach {corner derate} [list slow $::aged_clock_derate fast $::fresh_clock_derate] {
    set_timing_derate -clock -cell_delay -late $derate
    set path [lindex [find_timing_paths -path_delay min -corner $corner] 0]
    dict set slacks $corner [get_property $path slack]
  }
  set_timing_derate -clock -cell_delay -late $::aged_clock_derate
  set report [open $file a]
  puts $report [format "worst slack min %.1f" [tcl::mathfunc::min {*}[dict values $slacks]]]
  puts $report [format "hold slack slow %.1f fast %.1f" [dict get $slacks slow] [dict get $slacks fast]]
  close $report
}
