# smu_bank floorplan: outline, macros, pins, rows and taps
source flow/common/kit.tcl

read_lef $tech_lef
read_lef [kit_cell_lef LVT]
read_lef [kit_cell_lef SLVT]
foreach lef [kit_macro_lefs] {
  read_lef $lef
}
foreach lib [concat [kit_libs SS LVT] [kit_macro_libs]] {
  read_liberty $lib
}
read_verilog $::env(STAGE_INPUT)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Outline
# The die is fixed at RTL freeze, and the core lies inside it at the margin,
# in whole sites and rows. The starting utilization is reported against it.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 8} {
  error "floorplan: [llength $macros] macros found, 8 expected"
}
set margin $::env(CORE_MARGIN)
set core_width [expr {round(($::env(DIE_WIDTH) - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($::env(DIE_HEIGHT) - 2 * $margin) / $row_height) * $row_height}]
if {abs($core_width + 2 * $margin - $::env(DIE_WIDTH)) > 1e-6 || abs($core_height + 2 * $margin - $::env(DIE_HEIGHT)) > 1e-6} {
  error "floorplan: a die of $::env(DIE_WIDTH) x $::env(DIE_HEIGHT) um leaves no core of whole sites and rows inside a $margin um margin"
}

set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)
set macro_gap $::env(MACRO_ROW_GAP)
set least_height [expr {2 * $macro_height + $macro_gap}]
if {$core_height < $least_height} {
  error "floorplan: core height $core_height um leaves no $macro_gap um between the macro rows"
}

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks
# Signal and supply routing stop at the top layer, so the platform's grids
# above it are removed.
source $platform_dir/openRoad/make_tracks.tcl
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getRoutingLevel] > $top_level} {
    odb::dbTrackGrid_destroy $grid
  }
}

# Macros
# Two rows of four at the east end, flush with the north, south and east
# edges. Each row holds two mirrored pairs (MY with its pins east, R0 with
# its pins west) facing a shared logic channel, and the pairs stand back to
# back. The macros are taken in name order, so the macro number (entry bits
# 9:7) counts from the north-west.
set column_x {}
set x [expr {$core_x1 - $macro_width}]
foreach step [list 0 [expr {$channel + $macro_width}] $macro_width [expr {$channel + $macro_width}]] {
  set x [expr {$x - $step}]
  set column_x [linsert $column_x 0 [expr {$core_x0 + floor(($x - $core_x0) / $site_width) * $site_width}]]
}
set column_orient {MY R0 MY R0}
# The macros' pins sit 0.06 um above a multiple of 0.048 um, so a row
# origin on that multiple puts every pin on an M4 track.
set pin_grid 0.048
set row_y [list [expr {floor(($core_y1 - $macro_height) / $pin_grid) * $pin_grid}] \
  [expr {ceil($core_y0 / $pin_grid) * $pin_grid}]]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set index 0
foreach y $row_y {
  foreach x $column_x orient $column_orient {
    set inst [lindex $macros $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "floorplan: [$inst getName] was placed outside the core"
    }
    odb::dbBox_create $inst $halo $halo $halo $halo
    incr index
  }
}

# Rows
# Rows are cut at the halos. A row piece narrower than the tap pitch allows
# gets no tap, so it is removed and covered by a placement blockage.
set row_min_width $::env(ROW_MIN_WIDTH)
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < $row_min_width * $dbu} {
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    odb::dbRow_destroy $row
  }
}

# Taps
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# Pins
# Every pin is on the west edge, on M4 tracks, from north to south in the
# order below: ports 0 and 1, the clock, reset, configuration and bank
# number in the middle so that the clock enters at the centre of the edge,
# ports 2 and 3, then the scan pins.
set port_groups {}
foreach port {0 1} {
  lappend port_groups req${port}_valid req${port}_index req${port}_prog req${port}_opa req${port}_opb req${port}_tag \
    rsp${port}_valid rsp${port}_data rsp${port}_tag req${port}_deq rsp${port}_credit
}
lappend port_groups clk_core rst_n cfg_valid cfg_bank cfg_op cfg_addr cfg_wdata cfg_rvalid cfg_rdata bank_id
foreach port {2 3} {
  lappend port_groups req${port}_valid req${port}_index req${port}_prog req${port}_opa req${port}_opb req${port}_tag \
    rsp${port}_valid rsp${port}_data rsp${port}_tag req${port}_deq rsp${port}_credit
}
lappend port_groups scan_en scan_in scan_out

set pin_order {}
foreach group $port_groups {
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $group || [regexp "^${group}\\\[(\[0-9\]+)\\\]\$" $name]} {
      lappend bits $name
    }
  }
  lappend pin_order {*}[lsort -dictionary $bits]
}
if {[llength $pin_order] != [llength [$block getBTerms]]} {
  error "floorplan: the pin order names [llength $pin_order] of [llength [$block getBTerms]] ports"
}

set track_pitch 0.048
set track_offset 0.012
set tracks [expr {int(($core_height - 2 * $row_height) / $track_pitch)}]
set pin_step [expr {max(2, $tracks / [llength $pin_order])}]
set center_track [expr {int((($core_y0 + $core_y1) / 2 - $track_offset) / $track_pitch)}]
set track [expr {$center_track + $pin_step * ([llength $pin_order] - 1) / 2}]
foreach name $pin_order {
  place_pin -pin_name $name -layer M4 -location [list 0 [expr {$track_offset + $track * $track_pitch}]] \
    -pin_size {0.24 0.024} -force_to_die_boundary -placed_status
  set track [expr {$track - $pin_step}]
}

# Report
set report [open $::env(BUILD_DIR)/reports/floorplan.txt w]
puts $report [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
puts $report [format "cell and macro area %.1f um2, starting utilization %.1f%%" $cell_area \
  [expr {100 * $cell_area / ($core_width * $core_height)}]]
puts $report [format "pins %d on M4, every %d tracks" [llength $pin_order] $pin_step]
foreach inst $macros {
  lassign [$inst getLocation] x y
  puts $report [format "%s %s %.3f %.3f" [$inst getName] [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
