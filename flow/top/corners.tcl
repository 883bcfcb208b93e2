# Slow and fast corners for repair after the tree, with the bank's view of each
source flow/common/corners.tcl

proc read_top_repair_corners {} {
  read_repair_corners
  read_liberty -corner slow $::bank_views/smu_bank_SS.lib
  read_liberty -corner fast $::bank_views/smu_bank_FF.lib
}
