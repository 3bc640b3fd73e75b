# Slow corner for setup and fast corner for hold in one session, after load.tcl
set slow_libs [concat $platform/lib/sg13g2_stdcell_[dict get $cell_corners slow].lib [dict get $macro_libs slow]]
set fast_libs [concat $platform/lib/sg13g2_stdcell_[dict get $cell_corners fast].lib [dict get $macro_libs fast]]
foreach lib $fast_libs {
  read_liberty $lib
}
define_scene slow -liberty $slow_libs
define_scene fast -liberty $fast_libs
