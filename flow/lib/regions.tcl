# Flow library: fences

# Fence the given cells into one box. The cells must stay inside; others may
# use the room that they leave.
proc flow_fence {name box insts} {
  set block [flow_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {flow_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %-40s %5d cells in %s" $name [llength $insts] $box]
}

# Return the cells whose names match one of the patterns.
proc flow_insts_matching {patterns} {
  set insts {}
  foreach inst [[flow_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend insts $inst
        break
      }
    }
  }
  return $insts
}

# Return the group whose region box holds the point, or NULL.
proc flow_group_at {x y} {
  foreach group [[flow_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# Return the group whose region box lies nearest to the point.
proc flow_group_nearest {x y} {
  set best NULL
  set best_distance -1
  foreach group [[flow_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
      set distance [expr {$dx + $dy}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
  }
  return $best
}

# Give every movable cell outside a group the group that most of its inputs
# come from, in the order of the logic, starting from the fenced registers,
# the input ports and the blocks' outputs. Each input votes with the inverse
# of its net's load count, so a select line shared by many cells counts less
# than a data bit. Broadcast nets (scan enable, resets) and clock pins don't
# vote. A cell that this leaves open takes the
# group of the loads that it drives, else the default group. Regions are
# closed to cells of no group, so each one needs a group before global
# placement. Voting by inputs keeps a wide read multiplexer with the
# registers that it reads, so that only its result crosses between bands.
proc flow_fill_groups {default_name {broadcast_fanout 32}} {
  set block [flow_block]
  set default [$block findGroup $default_name]

  # the group of each voting driver
  set source_group [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      set box [$bterm getBBox]
      dict set source_group [[$bterm getNet] getName] [flow_group_nearest [$box xMin] [$box yMin]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
        dict set source_group [[$iterm getNet] getName] [flow_group_nearest $x $y]
      }
    }
  }

  # settle cells whose inputs are all known, in the order of the logic
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" && ![[$inst getMaster] isBlock]} {
      flow_note_output $inst [$inst getGroup] source_group
    }
  }
  set voted 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set tally [dict create]
      set open 0
      set count 0
      foreach iterm [flow_voting_inputs $inst $broadcast_fanout] {
        set net [[$iterm getNet] getName]
        if {![dict exists $source_group $net]} {
          set open 1
          break
        }
        set group [dict get $source_group $net]
        if {$group ne "NULL"} {
          set weight [expr {1.0 / max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
          dict set tally [$group getName] [expr {[flow_dict_value $tally [$group getName]] + $weight}]
          incr count
        }
      }
      if {$open || $count == 0} {
        continue
      }
      set best ""
      set best_count 0.0
      dict for {name value} $tally {
        if {$value > $best_count} {
          set best $name
          set best_count $value
        }
      }
      set group [$block findGroup $best]
      $group addInst $inst
      flow_note_output $inst $group source_group
      incr voted
      set changed 1
    }
  }

  # fall back on the loads, then on the default group
  set queue {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      lappend queue $inst
    }
  }
  set before [llength $queue]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set inst [lindex $queue $i]
    set group [$inst getGroup]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        flow_group_drivers [$iterm getNet] $group queue
      }
    }
  }
  set by_loads [expr {[llength $queue] - $before}]
  set left 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      $default addInst $inst
      incr left
    }
  }
  puts "cells given a group by their inputs: $voted, by their loads: $by_loads, by default: $left"
}

proc flow_dict_value {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return 0.0
}

# Return the input pins of a cell that vote on its group.
proc flow_voting_inputs {inst broadcast_fanout} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SCD SCE}} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $broadcast_fanout} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

proc flow_group_drivers {net group queue_name} {
  upvar $queue_name queue
  if {$group eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[$driver getGroup] eq "NULL" && ![[$driver getMaster] isBlock]} {
      $group addInst $driver
      lappend queue $driver
    }
  }
}

proc flow_note_output {inst group table_name} {
  upvar $table_name table
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set table [[$iterm getNet] getName] $group
    }
  }
}

# Take every cell out of a group and remove the group and its region.
proc flow_drop_group {name} {
  set group [[flow_block] findGroup $name]
  if {$group eq "NULL"} {
    error "no group $name"
  }
  set region [$group getRegion]
  set count 0
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr count
  }
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  puts "group $name dropped after global placement: $count cells"
}
