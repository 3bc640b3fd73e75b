# Technology, cells and the level's own macros, read by every layout stage
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# The flow platform's views of the kit, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $macro_lefs {
  read_lef $lef
}

read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach lib [dict get $macro_libs $corner] {
  read_liberty $lib
}

set_thread_count $::env(THREADS)
source $::env(FLOW_DIR)/regions.tcl

# Tool-specific additions, such as the checks that end a run and the settings that a
# loaded design keeps
proc stage_checks {args} {}
proc design_settings {} {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
