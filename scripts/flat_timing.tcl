# Flat timing across the hierarchy at one corner: both levels' final netlists, the top's
# parasitics and each tile copy's own, with the top's function-mode constraints
source $::env(FLOW_DIR)/top/settings.tcl
set corner $::env(CORNER)
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Cells and SRAMs only: the tile is read as its netlist, not as its view
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach lib [dict get $macro_libs $corner] {
  if {![string match *pca_tile* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $design

set ::clock_tree_built 1
read_sdc $sdc_func
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
}
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == pca_tile"]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

set out $::env(OUT)
set summary [open $out w]
puts $summary "# $design $corner, [llength $tiles] tiles, $::env(TOP_NETLIST)"
close $summary
report_worst_slack -max -digits 4 >> $out
report_tns -max -digits 4 >> $out
report_worst_slack -min -digits 4 >> $out
report_tns -min -digits 4 >> $out

set paths [file rootname $out].rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $paths
report_checks -path_delay min -group_path_count 5 -digits 3 >> $paths
