# Flow library: antenna cells at hardened blocks

# Put an antenna cell beside each input pin of the given blocks and beside
# each gate input that a block's output drives. The blocks' abstracts state no
# antenna figures, so the checker can't see a long wire into them.
proc flow_block_antennas {block_cells cell_name} {
  set block [flow_block]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master eq "NULL"} {
    error "no cell $cell_name"
  }
  set count 0
  foreach inst [flow_macro_insts] {
    if {[[$inst getMaster] getName] ni $block_cells} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set targets {}
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } else {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend targets $load
          }
        }
      }
      foreach target $targets {
        set name antenna_[incr count]
        set diode [odb::dbInst_create $block $master $name]
        [$diode findITerm A] connect $net
        lassign [$target getAvgXY] found x y
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
      }
    }
  }
  puts "antenna cells at hardened blocks: $count"
  return $count
}
