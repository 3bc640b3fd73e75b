# Setup slack of every endpoint of one routed level as the router sees it: its own
# database, its own extraction and sign-off's derate, at the slow corner
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
  source $::env(BACKEND_HOOKS)
}
source $::env(FLOW_DIR)/corners.tcl

read_db $::env(DB)
design_settings
set ::clock_tree_built 1
read_sdc $sdc_func
signoff_derate
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4 > $::env(OUT)
