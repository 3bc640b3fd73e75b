# Hold at the SRAM inputs and setup at the tile ports of the routed top, at one corner
source $::env(FLOW_DIR)/load.tcl

read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set out $::env(OUT)

# SRAM inputs, hold: the worst path to every data, address and enable pin
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && lib_pin_name !~ *CLK && lib_pin_name !~ *BIST* && lib_pin_name !~ *BM* && lib_pin_name != DLY"]
report_checks -path_delay min -to $sram_inputs -group_path_count 100000 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {input_pin} -digits 3 > $out/sram_hold_$corner.rpt

# Tile ports, setup: the worst path through each port group of each tile
set groups {rot_x rot_x* rot_y rot_y* rot_cs rot_cs_* acc_col acc_col* acc_row acc_row* acc_ctrl acc_ctrl* rot_valid rot_valid rot_pair rot_pair* rot_dir rot_dir out_data out_data* out_valid out_valid}
set report $out/tile_ports_$corner.rpt
close [open $report w]
foreach tile [get_cells -filter "ref_name == pca_tile"] {
  set name [get_full_name $tile]
  foreach {group pattern} $groups {
    set pins [get_pins -of_objects $tile -filter "lib_pin_name =~ $pattern"]
    if {[llength $pins] == 0} {
      continue
    }
    set stream [open $report a]
    puts $stream "=== $name $group"
    close $stream
    if {[string match out_* $group]} {
      report_checks -path_delay max -from $pins -format full_clock_expanded -fields {input_pin} -digits 3 >> $report
    } else {
      report_checks -path_delay max -to $pins -format full_clock_expanded -fields {input_pin} -digits 3 >> $report
    }
  }
}
