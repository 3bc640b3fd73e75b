# Slow corner for setup and fast corner for hold in one session, after load.tcl
set slow_libs [concat $platform/lib/sg13g2_stdcell_[dict get $cell_corners slow].lib [dict get $macro_libs slow]]
set fast_libs [concat $platform/lib/sg13g2_stdcell_[dict get $cell_corners fast].lib [dict get $macro_libs fast]]
foreach lib $fast_libs {
  read_liberty $lib
}
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs

# Sign-off times every path with 5% on-chip variation, late paths 5% slower and early
# ones 5% faster. The router repairs against the same derate: without it the clock
# gates' longer branches left the top 0.19 ns short of setup at sign-off while the
# router read +0.29 ns. Each stage applies it once its design is loaded.
proc signoff_derate {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}
