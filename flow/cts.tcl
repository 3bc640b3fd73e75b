# Clock tree: tree, port budgets from the tree, timing repair at the slow and fast corners
source $::env(FLOW_DIR)/load.tcl
set cts_tool_options {}
if {[info exists ::env(BACKEND_HOOKS)] && $::env(BACKEND_HOOKS) ne ""} {
  source $::env(BACKEND_HOOKS)
}
source $::env(FLOW_DIR)/$::env(LEVEL)/cts_settings.tcl
set out $::env(OUT)

read_db $out/spare.odb
design_settings
set block [ord::get_db_block]

source $::env(FLOW_DIR)/corners.tcl

read_sdc $sdc_func
signoff_derate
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
foreach {cells lead} $early_branch_leads {
  set early_pins {}
  foreach inst [$block getInsts] {
    if {![string match $cells [[$inst getMaster] getName]]} {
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
    set_clock_latency [expr {-$lead}] $early_pins
  }
}

# Clock gate outputs get a buffer of their own where the level asks for it
source $::env(FLOW_DIR)/clock_repair.tcl
if {$gate_drive_buffer ne ""} {
  buffer_gate_outputs $gate_drive_buffer
  detailed_placement
  estimate_parasitics -placement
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

# Clock slew, with a tenth of the limit kept for the routed wires, and a fifth on wires
# over 400 um, which read up to 1.23 times slower routed than estimated here. Drivers
# of the largest size, and clock gates, get a buffer where they miss. It runs ahead of
# the SRAM leaf move, which then sees the tree's final delays, and once more after it.
gate_buffers_beside_gates
join_macro_regions
detailed_placement
estimate_parasitics -placement
repair_clock_slew [expr {0.9 * $clock_leaf_slew_limit}] {estimate_parasitics -placement} $out/cts_clock_slew.rpt \
  [list [expr {0.8 * $clock_leaf_slew_limit}] 400]
join_macro_regions
detailed_placement
estimate_parasitics -placement

# SRAM clock lead. The builder balances each early branch only within its skew bound,
# which can leave a single SRAM short of the lead that its input hold rests on. Such an
# SRAM's own leaf buffer is moved up its branch to the first net of the same polarity
# that gives it the target, or, where the next net up would overshoot the ceiling, to
# the last one that gives it the floor; the buffers left without a load are removed.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_arrival {iterm} {
  get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

if {[llength $early_branch_leads]} {
  set arrivals [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set lifted {}
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "pca_tile"} {
      lappend memories $inst
    }
  }
  foreach inst $memories {
    foreach name $early_branch_pins {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set leaf [clock_driver [$iterm getNet]]
      if {$leaf eq "" || [lsearch -exact $lifted [$leaf getInst]] >= 0} {
        continue
      }
      set lead [expr {$register_mean - [pin_arrival $leaf]}]
      if {$lead >= $early_branch_floor} {
        continue
      }
      set leaf_input [[$leaf getInst] findITerm A]
      set start [$leaf_input getNet]
      set leaf_delay [expr {[pin_arrival $leaf] - [pin_arrival [clock_driver $start]]}]
      set net $start
      set parity 0
      set choice ""
      set fallback ""
      set overshoot ""
      set visited {}
      while {1} {
        set driver [clock_driver $net]
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_\d+$} [[[$driver getInst] getMaster] getName]]} {
          break
        }
        if {[string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} {
          set parity [expr {1 - $parity}]
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
          break
        }
        set upper [clock_driver $net]
        if {$upper eq "" || $parity || [llength [$net getITerms]] > $cts_cluster_size} {
          continue
        }
        set lead_here [expr {$register_mean - [pin_arrival $upper] - $leaf_delay}]
        lappend visited [format "%s %.3f" [$net getName] $lead_here]
        if {$lead_here > $early_branch_ceiling} {
          set overshoot [list $net $lead_here]
          break
        }
        if {$lead_here >= $early_branch_target} {
          set choice $net
          set new_lead $lead_here
          break
        }
        if {$lead_here >= $early_branch_floor} {
          set fallback [list $net $lead_here]
        }
      }
      # A net between the floor and the target serves where the next one up overshoots
      # the ceiling
      if {$choice eq "" && $fallback ne ""} {
        lassign $fallback choice new_lead
      }
      # Where no net gives a lead inside the window, the leaf takes the first net above it
      # behind buffers of its own, one at a time, until its lead is under the ceiling
      set padded 0
      if {$choice eq "" && $overshoot ne ""} {
        lassign $overshoot choice new_lead
        set padded 1
      }
      if {$choice eq ""} {
        error "cts: no net up the branch of [$inst getName]/$name gives it $early_branch_floor to $early_branch_ceiling ns of lead (from $lead: [join $visited {, }])"
      }
      $leaf_input disconnect
      $leaf_input connect $choice
      lappend lifted [$leaf getInst]
      if {$padded} {
        set box [[$leaf getInst] getBBox]
        for {set count 1} {$count <= 4} {incr count} {
          set pad [odb::dbInst_create $block [[ord::get_db] findMaster $lead_pad_buffer] \
            [[$leaf getInst] getName]_lead$count]
          $pad setLocation [$box xMin] [$box yMin]
          $pad setPlacementStatus PLACED
          # The net's name is not the buffer's: sign-off's extraction found no
          # parasitics for a net named as its driver
          set padnet [odb::dbNet_create $block [[$leaf getInst] getName]_lead${count}_net]
          $padnet setSigType CLOCK
          set above [$leaf_input getNet]
          $leaf_input disconnect
          [$pad findITerm A] connect $above
          [$pad findITerm X] connect $padnet
          $leaf_input connect $padnet
          estimate_parasitics -placement
          set new_lead [expr {$register_mean - [pin_arrival $leaf]}]
          if {$new_lead <= $early_branch_ceiling} {
            break
          }
        }
        if {$new_lead > $early_branch_ceiling || $new_lead < $early_branch_floor} {
          error [format "cts: the leaf of %s/%s reads %.3f ns of lead behind %d buffers on %s" \
            [$inst getName] $name $new_lead $count [$choice getName]]
        }
        puts [format "cts: leaf of %s/%s moved from %s to %s behind %d buffers, lead %.3f to %.3f ns" \
          [$inst getName] $name [$start getName] [$choice getName] $count $lead $new_lead]
      } else {
        puts [format "cts: leaf of %s/%s moved from %s to %s, lead %.3f to about %.3f ns" [$inst getName] $name \
          [$start getName] [$choice getName] $lead $new_lead]
      }

      # Buffers of the old branch that drive nothing now
      set net $start
      while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver [clock_driver $net]
        if {$driver eq ""} {
          break
        }
        set buffer [$driver getInst]
        set above [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $above
      }
    }
  }
  puts "cts: [llength $lifted] SRAM leaves moved up their branch"
  estimate_parasitics -placement
  repair_clock_slew [expr {0.9 * $clock_leaf_slew_limit}] {estimate_parasitics -placement} \
    $out/cts_clock_slew_lift.rpt [list [expr {0.8 * $clock_leaf_slew_limit}] 400]
  join_macro_regions
  detailed_placement
  estimate_parasitics -placement
}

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
