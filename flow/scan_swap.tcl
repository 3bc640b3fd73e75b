# Scan flip-flops in place of plain ones, with the shift enable on every one of them
proc scan_twin {master} {
  if {![regexp {^sg13g2_dfrbp(q?)_(\d)$} $master -> only_q drive]} {
    return ""
  }
  return "sg13g2_sdfrbp${only_q}_$drive"
}

set db [ord::get_db]
set block [ord::get_db_block]
set shift_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }

  # The kit's twins have other pins, so each flip-flop is made anew under its own name
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $shift_enable
  incr swapped
}

puts "scan: $swapped flip-flops swapped to their scan twins"
if {$swapped == 0} {
  error "scan: no flip-flop found to swap"
}
