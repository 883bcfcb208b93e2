# Long-life grade: aging derates and transition limits over the kit's views

# Corner
# A session without the sign-off's variables is the slow corner, as in the flow.
set grade_corner SS
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set grade_corner $::env(SIGNOFF_CORNER)
}
if {$grade_corner ni {SS TT FF}} {
  error "long_life_grade: unknown corner $grade_corner"
}

# Standard cells and wires
# Fifteen years at 100 C slow the cells by 8% at SS, on top of the 5% OCV
# (1.05 x 1.08 = 1.134). Hold is judged on fresh cells, so early stays 0.95.
if {$grade_corner eq "SS"} {
  set_timing_derate -cell_delay -late 1.134
} else {
  set_timing_derate -cell_delay -late 1.05
}
set_timing_derate -cell_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -net_delay -early 0.95

# Typical-only views
# These cells have one typical view, so they get 10% and, at SS, the aging
# on top (1.10 x 1.08 = 1.188). A level adds its own such cells to
# typical_only_cells before sourcing this file.
set typical_only {fakeregfile_128x64}
if {[info exists typical_only_cells]} {
  lappend typical_only {*}$typical_only_cells
}
foreach name $typical_only {
  set cells [get_lib_cells -quiet */$name]
  if {![llength $cells]} {
    continue
  }
  if {$grade_corner eq "SS"} {
    set_timing_derate -cell_delay -late 1.188 $cells
  } else {
    set_timing_derate -cell_delay -late 1.10 $cells
  }
  set_timing_derate -cell_delay -early 0.90 $cells
}

# Electrical limits (ps)
set_max_transition 120 [current_design]
set_max_transition -clock_path 60 [all_clocks]
set_max_fanout 24 [current_design]
