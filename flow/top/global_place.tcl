# kaolin_smu global placement, timing-driven at aged SS with ideal clocks
source flow/top/views.tcl
read_top_libraries SS
read_db $::env(STAGE_INPUT)
read_sdc $::env(SDC_FILE)
source $rc_script

# Repair settings
# SLVT stays out of placement and buffering, so that its share is spent
# only where timing repair needs it.
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Spine region
# Global placement drifts logic into the soft blockages of the channels, and
# legalization keeps it there, so every cell placed here joins a region over
# the spine for this stage alone. The legalizer would treat the region as a
# fence and push every later repeater out of the spine, so the region is
# removed again before the database is written.
set block [ord::get_db_block]
set west_edge {}
set east_edge {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getOrient] eq "MY"} {
      lappend west_edge [[$inst getBBox] xMax]
    } else {
      lappend east_edge [[$inst getBBox] xMin]
    }
  }
}
set core [$block getCoreArea]
set region [odb::dbRegion_create $block spine]
odb::dbBox_create $region [tcl::mathfunc::max {*}$west_edge] [$core yMin] \
  [tcl::mathfunc::min {*}$east_edge] [$core yMax]
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region spine]
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    $group addInst $inst
  }
}

# The banks stay where the floorplan put them.
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Reports
estimate_parasitics -placement
file mkdir $::env(BUILD_DIR)/reports
set report_file $::env(BUILD_DIR)/reports/global_place.txt
report_worst_slack -max -digits 1 > $report_file
report_tns -digits 1 >> $report_file

file mkdir [file dirname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
