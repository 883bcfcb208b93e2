# Kit and bank views for the top's OpenROAD stages
source flow/common/kit.tcl

set bank_views $::env(BANK_VIEWS)

proc read_top_lefs {} {
  read_lef $::tech_lef
  read_lef [kit_cell_lef LVT]
  read_lef [kit_cell_lef SLVT]
  read_lef $::bank_views/smu_bank.lef
}

# The banks are timed by their own view of the corner.
proc read_top_libraries {corner} {
  read_kit_libraries $corner
  read_liberty $::bank_views/smu_bank_$corner.lib
}
