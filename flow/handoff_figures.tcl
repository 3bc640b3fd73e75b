# Worst setup and hold slack of the final database under the stand-alone constraints
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
  source $::env(BACKEND_HOOKS)
}
set out $::env(OUT)

read_db $out/final.odb
stage_checks clocked
read_sdc $::env(SDC)
read_spef $out/final_$corner.spef

set figures [open $::env(FIGURES_OUT) w]
puts $figures "setup [sta::time_sta_ui [sta::worst_slack_cmd max]]"
puts $figures "hold [sta::time_sta_ui [sta::worst_slack_cmd min]]"
close $figures
