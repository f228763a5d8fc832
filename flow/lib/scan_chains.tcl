# Flow library: scan flops and chains

# Return the register instances of the design: cells whose Liberty view has a
# register clock pin and no clock-gating output, sorted by name.
proc flow_register_insts {} {
  set registers {}
  foreach inst [[flow_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    set clock_pins [get_lib_pins -quiet -filter "is_register_clock==1" */[$master getName]/*]
    if {[llength $clock_pins] > 0} {
      lappend registers $inst
    }
  }
  return [lsort -command flow_compare_names $registers]
}

# Replace every plain flop by its scan twin, which has the same pins plus SCD
# and SCE, under the same name and on the same nets, and tie SCE to the scan
# enable. SCD stays open until the chains are stitched after global
# placement. The database cannot swap masters whose pin counts differ, so
# each flop is made anew, in the fence of the old one.
proc flow_scan_swap {enable_port} {
  set block [flow_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    error "scan enable $enable_port drives no net"
  }
  set swapped [dict create]
  foreach inst [flow_register_insts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCE] ne "NULL"} {
      continue
    }
    set twin_name [regsub {^sg13g2_d} [$master getName] {sg13g2_sd}]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [$twin findMTerm SCD] eq "NULL"} {
      error "no scan twin for [$master getName] ([$inst getName])"
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    dict incr swapped "[$master getName] -> $twin_name"
  }
  global_connect
  return $swapped
}

# Order instances along a serpentine through bands of the given height, so
# that neighbours in the list stand near each other.
proc flow_serpentine {insts band_height} {
  set band [flow_dbu $band_height]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  set insts {}
  foreach item $ordered {
    lappend insts [lindex $item 2]
  }
  return $insts
}

# Cut a list into the given number of consecutive parts of near equal length.
proc flow_split_list {items parts} {
  set result {}
  set total [llength $items]
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {($part + 1) * $total / $parts}]
    lappend result [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $result
}

# A chain must not end on the first stage of a synchronizer, because the
# scan output would then be read straight from a metastable flop. Move such
# a flop one place back.
proc flow_synchronizer_first_stage {inst} {
  return [regexp {sync[^./]*[./]stage1} [$inst getName]]
}

proc flow_chain_tail_fix {chain} {
  set last [lindex $chain end]
  if {[llength $chain] > 1 && [flow_synchronizer_first_stage $last]} {
    set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
  }
  return $chain
}

# Return the net on an output pin, making one if the pin drives nothing.
proc flow_output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [flow_block] $name]
    $iterm connect $net
  }
  return $net
}

# Return the net of a port, making one if the port is open.
proc flow_port_net {port} {
  set bterm [[flow_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [flow_block] $port]
    $bterm connect $net
  }
  return $net
}

# Remove cells left with no load, starting from the given ones and going
# back through their inputs: the constant that the RTL drives onto a scan
# output, with the buffers behind it. Registers and macros are never removed.
proc flow_remove_dead_cone {insts} {
  set block [flow_block]
  set queue {}
  foreach inst $insts {
    lappend queue [$inst getName]
  }
  set count 0
  while {[llength $queue] > 0} {
    set inst [$block findInst [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [llength [flow_register_insts_of $inst]] > 0} {
      continue
    }
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
        set loaded 1
      }
    }
    if {$loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      $iterm disconnect
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend queue [[$other getInst] getName]
        }
      }
      if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    incr count
  }
  return $count
}

# Only combinational cells and ties may be removed as dead drivers.
proc flow_register_insts_of {inst} {
  set name [[$inst getMaster] getName]
  return [get_lib_pins -quiet -filter "is_register_clock==1" */$name/*]
}

# Stitch one chain: scan input port, flops in order through SCD, and a buffer
# from the last flop's Q onto the scan output port. Return the cells that
# drove the scan output before.
proc flow_stitch_chain {index chain in_port out_port buffer_master} {
  set block [flow_block]
  [[lindex $chain 0] findITerm SCD] connect [flow_port_net $in_port]
  for {set i 1} {$i < [llength $chain]} {incr i} {
    set previous [lindex $chain [expr {$i - 1}]]
    set q_net [flow_output_net [$previous findITerm Q] scan_chain${index}_q$i]
    [[lindex $chain $i] findITerm SCD] connect $q_net
  }

  # the scan output takes a buffer of its own, placed at the last flop
  set out_net [flow_port_net $out_port]
  set old_drivers {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend old_drivers [$iterm getInst]
      $iterm disconnect
    }
  }
  set last [lindex $chain end]
  set last_net [flow_output_net [$last findITerm Q] scan_chain${index}_tail]
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master scan_chain${index}_out]
  [$buffer findITerm A] connect $last_net
  [$buffer findITerm X] connect $out_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $old_drivers
}

# Return the clock port that reaches a register, traced back through clock
# gates and buffers.
proc flow_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port reaches [$inst getName]"
}

# Stitch the chains of a level by location after global placement. Chains
# keep to one clock domain. The shares give each domain its number of chains,
# and the domains take the chain ports in that order from the first index on.
proc flow_scan_stitch {shares first limit band_height buffer_master} {
  set registers [dict create]
  dict for {domain count} $shares {
    dict set registers $domain {}
  }
  foreach inst [flow_register_insts] {
    set domain [flow_clock_root $inst]
    if {![dict exists $registers $domain]} {
      error "register [$inst getName] is clocked from $domain, which has no chains"
    }
    dict lappend registers $domain $inst
  }
  dict for {domain count} $shares {
    set flops [llength [dict get $registers $domain]]
    if {$flops > $count * $limit} {
      error "$flops flops on $domain need more than $count chains of at most $limit"
    }
  }

  set lines {}
  lappend lines [format "%-6s %-10s %6s  %-40s %s" chain domain flops first last]
  set index $first
  set old_drivers {}
  foreach domain [dict keys $shares] {
    set ordered [flow_serpentine [dict get $registers $domain] $band_height]
    foreach chain [flow_split_list $ordered [dict get $shares $domain]] {
      set chain [flow_chain_tail_fix $chain]
      lappend old_drivers {*}[flow_stitch_chain $index $chain scan_in\[$index\] \
        scan_out\[$index\] $buffer_master]
      lappend lines [format "%-6d %-10s %6d  %-40s %s" $index $domain [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
      incr index
    }
  }
  set removed [flow_remove_dead_cone $old_drivers]
  lappend lines "" "cells removed from the old scan outputs: $removed"
  return $lines
}
