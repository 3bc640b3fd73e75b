# Final database, DEF, netlist and parasitics, and for a hardened level its abstract and
# the timing view of this session's corner
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
  source $::env(BACKEND_HOOKS)
}
source $::env(FLOW_DIR)/$::env(LEVEL)/cts_settings.tcl
set out $::env(OUT)

# The routed database, or the ECO's where a level has one
set routed route
if {[info exists ::env(ROUTED)]} {
  set routed $::env(ROUTED)
}
read_db $out/$routed.odb
design_settings
check_placement
stage_checks placement power_grid routed route_violations antennas

# The layout itself, written once, from the slow corner's session
if {$corner eq "slow"} {
  write_db $out/final.odb
  write_def $out/final.def
  write_verilog -remove_cells $fill_cells $out/final.v
}

# Views are timed without the port drivers, whose delay would enter every arc
if {$write_views} {
  set views_without_drivers 1
}
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final_$corner.spef
read_spef $out/final_$corner.spef

report_worst_slack -max > $out/final_$corner.rpt
report_tns >> $out/final_$corner.rpt
report_worst_slack -min >> $out/final_$corner.rpt
report_clock_skew >> $out/final_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $out/final_$corner.rpt

if {$write_views} {
  if {$views_all_modes} {
    unset_case_analysis [get_ports $scan_case_ports]
  }
  file mkdir $out/final
  write_timing_model -library_name ${design}_$corner $out/final/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/final/$design.lef
  }
}
