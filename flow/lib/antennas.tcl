# Flow library: antenna cells at hardened blocks

# Put an antenna cell beside each signal input pin of the given blocks and
# beside each gate input that a block's output drives, because the kit's deck
# doesn't judge the block's own gates behind its abstract. Clock pins get
# none, because a cell there pulled the clock trunk onto Metal3 beside the
# pin.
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
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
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

# Repair the antenna violations of the routed nets and route the changed nets
# again, for a few rounds at most, then write the report. The router's own
# cure at the end of a route leaves long port wires into their first buffers
# over the ratio.
proc flow_antenna_rounds {cell_name margin rounds drc_report antenna_report} {
  set violations [check_antennas]
  set round 0
  while {$violations > 0 && $round < $rounds} {
    incr round
    flow_step "antenna round $round: $violations nets over the ratio"
    repair_antennas $cell_name -ratio_margin $margin
    check_placement -verbose
    detailed_route -output_drc $drc_report -verbose 1
    set violations [check_antennas]
  }
  check_antennas -report_file $antenna_report
  puts "antenna violations after $round repair rounds: $violations nets"
  return $round
}
