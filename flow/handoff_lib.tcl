# Timing view of one level in one mode other than function, at one corner
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
  source $::env(BACKEND_HOOKS)
}
set out $::env(OUT)
set mode $::env(MODE)

# Final database, the mode's constraints without the port drivers, whose delay would
# enter every arc, and this corner's extracted wires. Only this corner's cells are
# loaded, because with several corners in one session the fast view takes the slow
# clock to output.
read_db $out/final.odb
stage_checks clocked
set ::views_without_drivers 1
set ::clock_tree_built 1
read_sdc [set sdc_$mode]
read_spef $out/final_$corner.spef

write_timing_model -library_name ${design}_${mode}_$corner $::env(LIB_OUT)
