# Views of the placed level for the level above: abstract LEF, and one timing
# model for the corner of this session
source $::env(FLOW_DIR)/load.tcl
set out $::env(OUT)

read_db $out/place.odb
# The views are written without port drivers, whose delay would enter every arc
set views_without_drivers 1
read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Scan enable and test mode are left free, so that the views carry both modes' arcs
unset_case_analysis [get_ports $scan_case_ports]
file mkdir $out/views
write_timing_model -library_name ${design}_$corner $out/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
