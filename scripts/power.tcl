# Power of a routed level at the typical corner, by instance, for each activity window
# of the workload simulation: the top's netlist with each tile instance's own netlist,
# parasitics and activity scope
source $::env(FLOW_DIR)/top/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Cells and SRAMs; the tile is read as its netlist, not as its view
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [dict get $macro_libs typ] {
  if {![string match *pca_tile* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $design

read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == pca_tile"]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

set scope $::env(SCOPE)
set out_dir $::env(OUT)
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0"]

# Internal, switching and leakage power in W of every cell in CELLS
proc write_instances {file cells} {
  set channel [open $file w]
  puts $channel "instance\tcell\tinternal\tswitching\tleakage"
  foreach cell $cells {
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage
    puts $channel "[get_full_name $cell]\t[get_property $cell ref_name]\t$internal\t$switching\t$leakage"
  }
  close $channel
}

# Every window with its own activity
foreach window $::env(WINDOWS) {
  read_saif -scope $scope $::env(ACTIVITY)/$window.saif
  report_activity_annotation > $out_dir/$window.annotation
  write_instances $out_dir/$window.tsv $leaf_cells
}
