# ECO on the routed database: the misses left on the extracted wires (setup, hold, slew,
# capacitance) are repaired, and the router mends only the nets that the repairs touch
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
  source $::env(BACKEND_HOOKS)
}
source $::env(FLOW_DIR)/$::env(LEVEL)/cts_settings.tcl
source $::env(FLOW_DIR)/corners.tcl
set out $::env(OUT)

read_db $out/route.odb
design_settings
set ::clock_tree_built 1
read_sdc $sdc_func
signoff_derate
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use

# Misses on the extracted wires
proc report_misses {file} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::out/eco.spef
  read_spef $::out/eco.spef
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
report_misses $out/eco_before.rpt

# Repairs on the routed wires. Fillers make room first, and the cells that land on an
# SRAM's pins join the region in front of it.
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports $scan_case_ports]
repair_design -slew_margin $design_margin -cap_margin $design_margin
set_case_analysis 0 [get_ports $scan_case_ports]
repair_timing -setup -setup_margin $eco_setup_margin

# Power recovery: cells on paths with more setup slack than the margin get smaller
# sizes. Hold cells and every cell of the clock networks keep theirs, and hold is
# repaired again below.
if {$recover_power_margin ne ""} {
  set kept [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *]
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "output"} {
      lappend kept [get_cells -of_objects $pin]
    }
  }
  set_dont_touch $kept
  repair_timing -recover_power 100 -setup_margin $recover_power_margin
  unset_dont_touch $kept
}
unset_dont_use $hold_cells
unset_case_analysis [get_ports $scan_case_ports]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_case_ports]
# The hold cells are slow to switch, and one that drives an SRAM pin can break its
# 0.6 ns slew limit, so slew and load are repaired once more
repair_design -slew_margin $design_margin -cap_margin $design_margin

# Clock slew. Sign-off holds the slew at every clock pin to 150 ps at the typical
# corner, and a driver that legalization left far from its loads can miss it (one
# 200 um leaf net across a pixel SRAM read 154 ps). The driver of any clock network pin
# that sees more than the slow corner's limit gets the next size up. The wires stay as
# extracted, and the timer follows each new size.
source $::env(FLOW_DIR)/clock_repair.tcl
repair_clock_slew $clock_leaf_slew_limit {} $out/eco_clock_leaves.rpt

join_macro_regions
detailed_placement
global_route -end_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin

set top_layer [lindex [split $routing_layers -] end]
detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -verbose 1
check_antennas -report_file $out/eco_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement
stage_checks placement power_grid routed route_violations antennas

write_db $out/eco.odb
write_def $out/eco.def

report_misses $out/eco_summary.rpt
report_design_area >> $out/eco_summary.rpt
