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
if {$long_net_slew_margin ne ""} {
  if {![info exists long_net_repair_options]} {
    set long_net_repair_options {}
  }
  repair_design -slew_margin $long_net_slew_margin -cap_margin $design_margin {*}$long_net_repair_options
}
repair_design -slew_margin $design_margin -cap_margin $design_margin
set_case_analysis 0 [get_ports $scan_case_ports]
repair_timing -setup -setup_margin $eco_setup_margin

# The logic between the pins of the hardened blocks (masters MASTERS) and the registers
# on either side: cells reached forward from each block output and backward from each
# block input (its clock aside), through every cell that is not a register, a latch,
# a clock gate or a macro
proc block_port_cones {block masters {pattern *}} {
  set found {}
  set seen {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || ![string match $pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      lappend queue [list $net [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net way
    set key "[$net getName] $way"
    if {[dict exists $seen $key]} {
      continue
    }
    dict set seen $key 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {($way eq "forward") == [$iterm isOutputSignal]} {
        continue
      }
      if {[$master isBlock] || [regexp {^sg13g2_(s?df|dll|dlh|s?lgcp|tie|antenna|fill|decap)} [$master getName]]} {
        continue
      }
      if {[lsearch -exact $found [$inst getName]] < 0} {
        lappend found [$inst getName]
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} {
          continue
        }
        if {($way eq "forward" && [$other isOutputSignal]) || ($way eq "backward" && [$other isInputSignal])} {
          lappend queue [list $next $way]
        }
      }
    }
  }
  return $found
}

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
  # Paths through the pins of hardened blocks keep their cells too: the blocks' port
  # budgets bind them, which the slack does not show (release 2.0's layout D took
  # out_data 8 ps over its 6.3 ns budget after recovery, at +0.48 ns of slack)
  set port_cells [block_port_cones [ord::get_db_block] $block_masters]
  puts "eco: [llength $port_cells] cells on the paths of the blocks' pins kept out of power recovery"
  foreach name $port_cells {
    lappend kept [get_cells $name]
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
