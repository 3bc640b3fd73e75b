# Cells on a macro's pins join the region in front of that macro, where the floorplan
# made one under the macro's name. Cells outside a region are kept out of it, so a tie,
# a buffer or a gate that a stage puts on such a pin would otherwise stand beyond the
# region, hundreds of microns from the pin. Clock nets and nets that reach more than one
# macro are left alone.
proc join_macro_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set macro [$block findInst [$region getName]]
    if {$macro eq "NULL"} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set cells {}
      set macros 0
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] isBlock]} {
          incr macros
        } elseif {[$other isOutputSignal] != [$iterm isOutputSignal] && [$inst getRegion] eq "NULL"} {
          lappend cells $inst
        }
      }
      if {$macros > 1} {
        continue
      }
      foreach inst $cells {
        $region addInst $inst
        incr joined
      }
    }
  }
  puts "regions: $joined cells joined the region of the macro whose pins they hold"
}
