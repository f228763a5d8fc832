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
# again, for a few rounds at most, then write the report. The first round
# runs even with no violation, because the repair also cures nets within the
# margin of the ratio, such as a port net of a partition whose ratio adds up
# with the parent's wiring. The router's own cure at the end of a route
# leaves long port wires into their first buffers over the ratio. What the
# repair finds no room for gets a cell beside its pin.
proc flow_antenna_rounds {cell_name buffer_name margin rounds drc_report antenna_report} {
  set violations [check_antennas]
  set round 0
  while {$round == 0 || ($violations > 0 && $round < $rounds)} {
    incr round
    flow_step "antenna round $round: $violations nets over the ratio"
    repair_antennas $cell_name -ratio_margin $margin
    check_placement -verbose
    detailed_route {*}[flow_route_limit] -output_drc $drc_report -verbose 1
    set violations [check_antennas -report_file $antenna_report]
  }
  if {$violations > 0} {
    flow_step "antenna cells at the $violations nets left over the ratio"
    global_route -start_incremental
    flow_antenna_cells_at_pins $cell_name $buffer_name $antenna_report
    global_route -end_incremental
    detailed_route {*}[flow_route_limit] -output_drc $drc_report -verbose 1
    set violations [check_antennas]
  }
  check_antennas -report_file $antenna_report
  puts "antenna violations after $round repair rounds: $violations nets"
  return $round
}

# Cure what the repair left over the ratio, where it found no room next to
# the wire: one more antenna cell beside each gate, and a buffer beside each
# pin of a hardened block, which cuts the long wire in front of the pin. The
# new cells are legalized with every other cell held, and the caller routes
# the changed nets again.
proc flow_antenna_cells_at_pins {cell_name buffer_name antenna_report} {
  set block [flow_block]
  set master [[ord::get_db] findMaster $cell_name]
  set net_name ""
  set pin_name ""
  set targets {}
  set in [open $antenna_report]
  foreach line [split [read $in] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
      dict set targets $pin_name $net_name
    }
  }
  close $in
  if {[dict size $targets] == 0} {
    return 0
  }

  # new cells beside the pins, the rest held in place
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set count 0
  dict for {pin_name net_name} $targets {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    lassign [$iterm getAvgXY] found x y
    incr count
    if {[[$inst getMaster] isBlock]} {
      set name antenna_buffer_$count
      set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
      set buffer [insert_buffer -buffer_cell $buffer_name -load_pins $pin -buffer_name $name -net_name ${name}_out]
      set cell [$block findInst [get_full_name $buffer]]
    } else {
      set cell [odb::dbInst_create $block $master antenna_pin_$count]
      [$cell findITerm A] connect [$block findNet $net_name]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts "[[$cell getMaster] getName] [$cell getName] beside $pin_name on $net_name"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $count
}
