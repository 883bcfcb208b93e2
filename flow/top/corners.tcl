# Slow and fast corners for repair after the tree, with the bank's view of each
source flow/common/corners.tcl

proc read_top_repair_corners {} {
  read_repair_corners
  read_liberty -corner slow $::bank_views/smu_bank_SS.lib
  read_liberty -corner fast $::bank_views/smu_bank_FF.lib
}

# The slow corner alone, under both corner names, for a session that
# repairs hold at aged SS: the grade's derates are then those of sign-off.
proc read_top_slow_corners {} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [concat [kit_libs SS LVT] [kit_libs SS SLVT] [kit_macro_libs]] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::bank_views/smu_bank_SS.lib
  }
}
