# Abstract and timing view of a routed level for the level above, one corner a session
source flow/common/kit.tcl
set corner $::env(VIEW_CORNER)
if {[info exists ::env(BANK_VIEWS)]} {
  source flow/top/views.tcl
  read_top_libraries $corner
} else {
  read_kit_libraries $corner
}
read_db $::env(STAGE_INPUT)
read_spef $::env(SPEF_FILE)

# write_timing_model counts the port driving cell into every arc, so the
# views are written without one.
set ::sdc_port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The SDC's loads come after the first parasitics, which OpenSTA then times
# wrongly until the SPEF is read again.
read_spef $::env(SPEF_FILE)

write_timing_model -library_name $::env(DESIGN)_$corner $::env(VIEW_DIR)/$::env(DESIGN)_$corner.lib
if {$corner eq "SS"} {
  set lef_dir [expr {[info exists ::env(LEF_DIR)] ? $::env(LEF_DIR) : $::env(VIEW_DIR)}]
  write_abstract_lef -bloat_occupied_layers $lef_dir/$::env(DESIGN).lef
}
