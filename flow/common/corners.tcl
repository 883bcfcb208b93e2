# Slow and fast corners in one session, for repair after the clock tree
# The long-life grade sets one set of derates for the session (aged SS), so
# the fast corner's hold is judged with the slow corner's late clock derate.
# That is pessimistic for hold and is the only difference from sign-off.
proc read_repair_corners {} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner kit_corner} {slow SS fast FF} {
    foreach lib [concat [kit_libs $kit_corner LVT] [kit_libs $kit_corner SLVT] [kit_macro_libs]] {
      read_liberty -corner $corner $lib
    }
  }
}
