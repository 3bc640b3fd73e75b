# Routing: antenna diodes at the block edges, global route, antenna repair, detailed
# route, fill
source $::env(FLOW_DIR)/load.tcl
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
  source $::env(BACKEND_HOOKS)
}
source $::env(FLOW_DIR)/$::env(LEVEL)/cts_settings.tcl
source $::env(FLOW_DIR)/corners.tcl
set out $::env(OUT)

read_db $out/cts.odb
design_settings
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_func
signoff_derate
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use

# Antenna diodes. The abstract of a hardened block carries no antenna areas, so neither
# level sees the gates or the wire on the other side of a block pin. Each level puts a
# diode beside each of its own inputs, and the top another beside each gate that a
# block drives.
set diode_master [$db findMaster $antenna_diode]
set diode_count 0
proc place_diode {net x y} {
  set inst [odb::dbInst_create $::block $::diode_master edge_diode_$::diode_count]
  incr ::diode_count
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}
      || [llength [$net getITerms]] == 0} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  place_diode $net $x $y
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $block_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink getIoType] ne "INPUT" || [[[$sink getInst] getMaster] isBlock]} {
        continue
      }
      lassign [$sink getAvgXY] found x y
      if {$found} {
        place_diode $net $x $y
      }
    }
  }
}
puts "route: $diode_count antenna diodes at block edges"
detailed_placement
global_connect

# Global route. Metal2 and Metal3 carry most pin access, so their capacity is cut
# further than the upper layers' to keep detailed routing short.
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $out/route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
  error "route: global route ends with overflow, see $congestion_report ($message)"
}

# Judge the global route before detailed routing: repair, then stop if timing is still
# far off
estimate_parasitics -global_routing
report_worst_slack -max > $out/global_route_summary.rpt
report_worst_slack -min >> $out/global_route_summary.rpt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_macro_regions
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
report_worst_slack -max >> $out/global_route_summary.rpt
report_tns >> $out/global_route_summary.rpt
report_worst_slack -min >> $out/global_route_summary.rpt
report_checks -path_delay max -group_path_count 10 > $out/global_route_paths.rpt
report_checks -path_delay min -group_path_count 10 >> $out/global_route_paths.rpt
if {$setup_slack < $global_route_setup_floor || $hold_slack < $global_route_hold_floor} {
  error [format "route: at global route setup slack %.3f ns and hold slack %.3f ns, beyond %.3f and %.3f; see %s" \
    $setup_slack $hold_slack $global_route_setup_floor $global_route_hold_floor $out/global_route_paths.rpt]
}

# Antennas on the global routes
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $out/global_route_antennas.rpt

# Detailed route, Metal1 included for pin access
set top_layer [lindex [split $routing_layers -] end]
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -verbose 1

# Fill cells only, since the kit's decap cells break the Metal1 rules
filler_placement $fill_cells
global_connect
check_placement
stage_checks placement power_grid routed route_violations antennas

write_db $out/route.odb
write_def $out/route.def

# Timing on extracted wires, after the database is written, since extraction drops the
# router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef $out/route.spef
report_worst_slack -max > $out/route_summary.rpt
report_tns >> $out/route_summary.rpt
report_worst_slack -min >> $out/route_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $out/route_summary.rpt
report_design_area >> $out/route_summary.rpt
report_checks -path_delay max -group_path_count 20 > $out/route_paths.rpt
report_checks -path_delay min -group_path_count 20 >> $out/route_paths.rpt
check_antennas -report_file $out/route_antennas.rpt
