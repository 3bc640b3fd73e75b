# Placement: global placement, scan chains by location, repair, detailed placement
source $::env(FLOW_DIR)/load.tcl
set out $::env(OUT)

read_db $out/floorplan.odb
design_settings
read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# The smallest buffer is barred from repair: strung along the top's long nets for slew
# and length it cost up to 4 ns that setup repair could not win back
set_dont_use {sg13g2_dlygate* sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn* sg13g2_einvn* sg13g2_buf_1}

# Nets are weighted by timing, but the placer itself adds no buffers: at the top its
# repairs more than doubled the buffers and still missed by 4 ns. Repair follows once
# the cells are legal.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density

if {$register_clones} {
  source $::env(FLOW_DIR)/clone.tcl
}
source $::env(FLOW_DIR)/$::env(LEVEL)/scan.tcl
write_verilog $out/global_place.v
write_db $out/global_place.odb

# Buffers for the scan enable and the new chain nets, then legal places. The scan enable
# and test mode reach every flip-flop and clock gate, but case analysis holds them in
# function mode, and repair leaves such nets alone, so they are freed for this step.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_case_ports]
repair_design
set_case_analysis 0 [get_ports $scan_case_ports]
join_macro_regions
detailed_placement

# Setup repair on the legal placement, with a margin for the wires still to come
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
join_macro_regions
detailed_placement
check_placement
stage_checks placement power_grid timed

estimate_parasitics -placement
report_checks -path_delay max -group_count 20 > $out/place_paths.rpt
report_worst_slack -max > $out/place_summary.rpt
report_wns >> $out/place_summary.rpt
report_tns >> $out/place_summary.rpt
report_worst_slack -min >> $out/place_summary.rpt
report_design_area >> $out/place_summary.rpt

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
