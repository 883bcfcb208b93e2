# Abstract and timing view of a placed level for the level above, one corner a session
source flow/common/kit.tcl
set corner $::env(VIEW_CORNER)
read_kit_libraries $corner
read_db $::env(STAGE_INPUT)

# write_timing_model counts the port driving cell into every arc, so the
# views are written without one.
set ::sdc_port_drivers 0
read_sdc $::env(SDC_FILE)
source $rc_script
estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEW_DIR)/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN).lef
}
