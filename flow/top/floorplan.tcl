# kaolin_smu floorplan: outline, banks, pins, keep-outs, rows and taps
source flow/top/views.tcl

read_top_lefs
read_top_libraries SS
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# snap a length in um down to a multiple of step
proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Banks
# Every hard block is a bank, u_bank0 to u_bank7.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_bank([0-9]+)$} [$inst getName] -> number]} {
    dict set banks $number $inst
  }
}
if {[dict size $banks] != 8} {
  error "floorplan: [dict size $banks] banks found, 8 expected"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Outline
# The die is fixed at RTL freeze (the floorplan of run top-13). West to east:
# the pin escape strip, the west column, the spine, the east column and what
# is left as the east margin. North to south: an edge margin, four bank rows
# with a channel between each pair, and the edge margin again, which takes
# what the rows and channels leave.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set strip [snap $::env(STRIP_WIDTH) $site_width]
set spine [snap $::env(SPINE_WIDTH) $site_width]
set channel [snap $::env(CHANNEL_HEIGHT) $row_height]
set east_margin [expr {$die_width - $strip - 2 * $bank_width - $spine}]
set margin [snap [expr {($die_height - 4 * $bank_height - 3 * $channel) / 2}] $row_height]
if {$east_margin < 0 || $margin < 0} {
  error [format "floorplan: the banks of %.3f x %.3f um do not fit the die of %.3f x %.3f um" \
    $bank_width $bank_height $die_width $die_height]
}
# The core stops two rows short of the north and south edges, so that the
# outermost rails lie inside the die and get their vias.
set core_inset [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_inset $die_width [expr {$die_height - $core_inset}]]
source $platform_dir/openRoad/make_tracks.tcl

# Bank placement
# Even banks form the west column, mirrored about the y axis so that their
# pin edge faces the spine, and odd banks the east column, unmirrored.
# u_bank0 and u_bank1 are the north row.
set west_x $strip
set east_x [expr {$strip + $bank_width + $spine}]
dict for {number inst} $banks {
  set row [expr {$number / 2}]
  set y [expr {$die_height - $margin - ($row + 1) * $bank_height - $row * $channel}]
  if {$number % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# Pins
# Every port is placed one by one, in order, so that the order along each
# edge is exactly the specification's.
proc track_slots {layer_name axis low high step} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set positions [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set slots {}
  set count 0
  foreach position $positions {
    set um [expr {$position / double($dbu)}]
    if {$um < $low || $um > $high} {
      continue
    }
    if {$count % $step == 0} {
      lappend slots [list $um $layer_name]
    }
    incr count
  }
  return $slots
}

proc bit_order {port} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $port -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $port 0]
}

# ports whose names match the patterns, in pattern order and then bit order
proc ordered_ports {patterns} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  set ordered {}
  foreach pattern $patterns {
    set group [lsearch -all -inline -glob $names $pattern]
    set group [lsort -command {apply {{a b} {
      lassign [bit_order $a] bus_a bit_a
      lassign [bit_order $b] bus_b bit_b
      expr {$bus_a eq $bus_b ? $bit_a - $bit_b : [string compare $bus_a $bus_b]}
    }}} $group]
    lappend ordered {*}$group
  }
  return $ordered
}

# West edge: the four pipelines' pins in order from the north end, spread
# evenly over the edge on M4. Each wire runs in the strip to the nearest
# inner channel.
set pipe_fields {req_valid req_index* req_prog* req_opa* req_opb* req_tag* req_credit rsp_valid rsp_data* rsp_tag*}
set west_ports {}
foreach pipe {0 1 2 3} {
  lappend west_ports {*}[ordered_ports [lmap field $pipe_fields {string cat pipe${pipe}_ $field}]]
}
set west_pitch [expr {$die_height / [llength $west_ports]}]
foreach port $west_ports index [lsearch -all $west_ports *] {
  set y [expr {$die_height - ($index + 0.5) * $west_pitch}]
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -pin_size {0.2 0.024} -force_to_die_boundary
}

# North edge: the clocks, resets and APB above the spine
set spine_center [expr {$strip + $bank_width + $spine / 2}]
set north_ports [ordered_ports {rst_n clk_core presetn pclk psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set north_slots [track_slots M5 x [expr {$spine_center - $spine / 2 + 2}] [expr {$spine_center + $spine / 2 - 2}] 4]
set first [expr {[llength $north_slots] / 2 - [llength $north_ports] / 2}]
foreach port $north_ports slot [lrange $north_slots $first [expr {$first + [llength $north_ports] - 1}]] {
  place_pin -pin_name $port -layer M5 -location [list [lindex $slot 0] $die_height] -pin_size {0.024 0.2} -force_to_die_boundary
}

# South edge: the scan enable, then each chain's input and output side by side
set scan_ports [list scan_en]
foreach port [ordered_ports {scan_in*}] {
  lappend scan_ports $port [string map {scan_in scan_out} $port]
}
set south_slots [track_slots M5 x [expr {$spine_center - $spine / 2 + 2}] [expr {$spine_center + $spine / 2 - 2}] 3]
set first [expr {[llength $south_slots] / 2 - [llength $scan_ports] / 2}]
if {$first < 0} {
  error "floorplan: [llength $scan_ports] scan pins do not fit the spine's south edge"
}
foreach port $scan_ports slot [lrange $south_slots $first [expr {$first + [llength $scan_ports] - 1}]] {
  place_pin -pin_name $port -layer M5 -location [list [lindex $slot 0] 0] -pin_size {0.024 0.2} -force_to_die_boundary
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}

# Repeater-only areas
# The channels, the strip and the edge margins beside the banks get soft
# blockages: global placement keeps the logic in the spine, and repair can
# still legalize its repeaters there. The strip beside the banks gets none,
# since global placement then counted it against the spine's region (209%
# utilization, GPL-0301). The spine region keeps the logic out of it.
set spine_x0 [expr {$strip + $bank_width}]
set spine_x1 [expr {$spine_x0 + $spine}]
set bands [list [list 0 $margin] [list [expr {$die_height - $margin}] $die_height]]
foreach row {1 2 3} {
  set y1 [expr {$die_height - $margin - $row * $bank_height - ($row - 1) * $channel}]
  lappend bands [list [expr {$y1 - $channel}] $y1]
}
foreach band $bands {
  lassign $band y0 y1
  create_blockage -region [list 0 $y0 $spine_x0 $y1] -soft
  create_blockage -region [list $spine_x1 $y0 $die_width $y1] -soft
}

# Rows and taps
# Rows within the halo of a bank are cut, and so are row pieces narrower
# than the minimum width. The strip keeps its rows, about 9 um long with an
# endcap tap at each end, so that each pipeline pin gets its port buffer and
# repeaters beside it. Without them a pin's wire ran up to 88 um of M3 down
# the strip to the nearest channel (run top-17).
set halo $::env(BANK_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# Reports
file mkdir $::env(BUILD_DIR)/reports
set report [open $::env(BUILD_DIR)/reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "strip %.3f spine %.3f channel %.3f margin %.3f east margin %.3f um" $strip $spine $channel $margin $east_margin]
dict for {number inst} [lsort -stride 2 -integer -index 0 $banks] {
  set box [$inst getBBox]
  puts $report [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $report [format "pins west %d at %.3f um, north %d, south %d" [llength $west_ports] $west_pitch [llength $north_ports] [llength $scan_ports]]
puts $report "rows [llength [$block getRows]]"
close $report

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
