# Clock tree: tree, port budgets from the tree, timing repair at the slow and fast corners
source $::env(FLOW_DIR)/load.tcl
set cts_tool_options {}
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
  source $::env(BACKEND_HOOKS)
}
source $::env(FLOW_DIR)/$::env(LEVEL)/cts_settings.tcl
set out $::env(OUT)

read_db $out/place.odb
design_settings
set block [ord::get_db_block]

source $::env(FLOW_DIR)/corners.tcl

read_sdc $sdc_func
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_dont_use $dont_use

# Every port meets the logic through a buffer of its own beside the pin. An input that
# loads nothing keeps none, since the buffer's output would be a timing end that no
# path reaches (the unused upper bits of each pixel lane). buffer_ports skips an input
# that case analysis holds constant, so the level's long scan control nets are freed first.
if {[info exists buffered_case_ports]} {
  unset_case_analysis [get_ports $buffered_case_ports]
}
buffer_ports -buffer_cell $port_buffer
if {[info exists buffered_case_ports]} {
  set_case_analysis 0 [get_ports $buffered_case_ports]
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    set output [[$buffer getMaster] findMTerm X]
    if {$output eq "NULL"} {
      continue
    }
    set loads [[$buffer findITerm X] getNet]
    if {$loads ne "NULL" && [llength [$loads getITerms]] == 1 && [llength [$loads getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $loads
    }
  }
}
detailed_placement
estimate_parasitics -placement

# Macro clock pins on an early branch. The negative latency asks the tree to reach these
# pins that much ahead of the registers; the tree then gives it and the latency is gone.
set early_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match $early_branch_cells $master]} {
    continue
  }
  foreach name $early_branch_pins {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend early_pins [get_pins [$inst getName]/$name]
    }
  }
}
if {[llength $early_pins]} {
  set_clock_latency [expr {-$early_branch_lead}] $early_pins
}

# Tree. Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8.
# Hardened blocks are balanced by the insertion delay of their timing views.
set_cts_config -sink_clustering_size $cts_cluster_size -root_buf $cts_root_buffer
clock_tree_synthesis -max_skew $cts_max_skew {*}$cts_tool_options
set_propagated_clock [all_clocks]

# Port budgets now count from the mean register arrival
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_skew > $out/cts_skew.rpt
report_worst_slack -max > $out/cts_before_repair.rpt
report_tns >> $out/cts_before_repair.rpt
report_worst_slack -min >> $out/cts_before_repair.rpt

# Setup at the slow corner
repair_timing -setup -setup_margin $setup_margin
join_macro_regions
detailed_placement

# Hold at both corners, in function and in shift mode. Scan enable and test mode are
# freed for this step, so that the shift paths between neighbouring flip-flops get
# their hold repair too; hold does not depend on the period.
estimate_parasitics -placement
unset_dont_use $hold_cells
unset_case_analysis [get_ports $scan_case_ports]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_case_ports]
join_macro_regions
detailed_placement
check_placement
stage_checks placement clocked timed

estimate_parasitics -placement
report_clock_skew >> $out/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 > $out/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 >> $out/cts_paths.rpt
report_worst_slack -max > $out/cts_summary.rpt
report_tns >> $out/cts_summary.rpt
report_worst_slack -min >> $out/cts_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout >> $out/cts_summary.rpt
report_design_area >> $out/cts_summary.rpt

write_db $out/cts.odb
write_def $out/cts.def
