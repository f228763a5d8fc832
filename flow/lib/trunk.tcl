# Flow library: planned clock trunks

# Return the centre of an instance pin in microns.
proc flow_pin_place {iterm} {
  set box [$iterm getBBox]
  return [list [flow_um [expr {([$box xMin] + [$box xMax]) / 2}]] [flow_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Return the STA pin of an instance pin.
proc flow_sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Put one trunk buffer in front of the given load pins at a place in
# microns. The buffer takes exactly the given name, so that reports and
# checks can find it, and the net that it drives the name with _out after
# it. A net of the same name as a cell stops a Verilog reader of the
# netlist.
proc flow_trunk_buffer {name master x y iterms} {
  set pins [lmap iterm $iterms {flow_sta_pin $iterm}]
  set location [list [format %.2f $x] [format %.2f $y]]
  insert_buffer -buffer_cell $master -load_pins $pins -location $location -buffer_name $name \
    -net_name ${name}_out -load_pins_on_diff_nets
  set block [flow_block]
  set net [[lindex $iterms 0] getNet]
  set inst [$net getFirstDriverInst]
  if {$inst eq "NULL" || $inst eq ""} {
    error "trunk buffer $name: no driver on its output net"
  }
  if {[$inst getName] ne $name} {
    $inst rename $name
  }
  if {[$net getName] ne "${name}_out"} {
    $net rename ${name}_out
  }
  lappend ::flow_trunk_insts $inst
  lappend ::flow_trunk_nets $net
  return $inst
}

# Put a chain of buffers from (x0, y) to (x1, y) in front of the given pins,
# no two more than the spacing apart. The last buffer of the chain stands at
# x1. Returns the last buffer.
proc flow_trunk_chain {prefix master x0 x1 y spacing iterms} {
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / $spacing - 1e-6)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
    set inst [flow_trunk_buffer ${prefix}_$step $master $x $y $iterms]
  }
  return $inst
}

# Copy a clock gate whose registers lie far apart, one copy for each region
# of them along x, so that no gated tree runs the length of a band. Each copy
# takes the gate's clock, enable and test enable, stands at the middle of
# its registers and drives them alone. Without copies (clock_gate_copies 0)
# the gate alone moves to the middle of all its registers. Returns the
# number of copies made.
proc flow_split_clock_gate {inst reach} {
  set block [flow_block]
  set output [$inst findITerm GCLK]
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list {*}[flow_pin_place $iterm] $iterm]
    }
  }
  set loads [lsort -real -index 0 $loads]
  set span [expr {[lindex $loads end 0] - [lindex $loads 0 0]}]
  set regions [expr {int(ceil($span / $reach))}]
  if {$regions < 2} {
    return 0
  }
  if {!$::clock_gate_copies} {
    set regions 1
  }
  set size [expr {int(ceil(double([llength $loads]) / $regions))}]
  set master [$inst getMaster]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set base [string map {"\\\[" _ "\\\]" _ "\[" _ "\]" _} [$inst getName]]
  for {set region 1} {$region < $regions} {incr region} {
    set group [lrange $loads [expr {$region * $size}] [expr {($region + 1) * $size - 1}]]
    if {[llength $group] == 0} {
      break
    }
    set name ${base}_region$region
    make_instance $name [$master getName]
    make_net $name
    foreach {pin net} $inputs {
      connect_pin [get_nets [$net getName]] [get_pins $name/$pin]
    }
    connect_pin [get_nets $name] [get_pins $name/GCLK]
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load x y iterm
      set pin [flow_sta_pin $iterm]
      disconnect_pin [get_nets [[$iterm getNet] getName]] $pin
      connect_pin [get_nets $name] $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set copy [[flow_block] findInst $name]
    $copy setLocation [flow_dbu [expr {$sum_x / [llength $group]}]] [flow_dbu [expr {$sum_y / [llength $group]}]]
    $copy setPlacementStatus PLACED
    lappend ::flow_gate_copies $copy
  }
  # Move the gate itself to the middle of the registers that it keeps.
  set group [lrange $loads 0 [expr {$size - 1}]]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $group {
    set sum_x [expr {$sum_x + [lindex $load 0]}]
    set sum_y [expr {$sum_y + [lindex $load 1]}]
  }
  $inst setLocation [flow_dbu [expr {$sum_x / [llength $group]}]] [flow_dbu [expr {$sum_y / [llength $group]}]]
  lappend ::flow_gate_copies $inst
  return [expr {$regions - 1}]
}

# Copy every clock gate of the given master whose registers span more than
# the reach along x. The gates that were copied or moved are listed in
# flow_gate_copies, so that the caller can fix them in place once legal.
proc flow_split_clock_gates {master reach} {
  set ::flow_gate_copies {}
  set copies 0
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set made [flow_split_clock_gate $inst $reach]
      if {$made > 0} {
        puts [format "%s: %d copies, one for each region of %.0f um" [$inst getName] $made $reach]
      } elseif {$inst in $::flow_gate_copies} {
        puts [format "%s: moved to the middle of its registers" [$inst getName]]
      }
      incr copies $made
    }
  }
  return $copies
}

# Return the lower edge of the gcell that holds a coordinate, and the edge
# after it, from the grid that global routing left in the block.
proc flow_gcell_span {lines value} {
  set low [lindex $lines 0]
  foreach line $lines {
    if {$line > $value} {
      return [list $low $line]
    }
    set low $line
  }
  error "coordinate $value lies beyond the routing grid"
}

# Give a two-pin net a straight route guide: the gcells of its two pins on
# every layer up to the given one, and one column or row between them on
# that layer. Any wire of the net is taken away, so that the next detailed
# route lays it along the guide.
proc flow_straight_guides {name top_layer} {
  set block [flow_block]
  set tech [[$block getDataBase] getTech]
  set net [$block findNet $name]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL" || $grid eq ""} {
    error "straight guides for $name: no global routing grid"
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    error "straight guides for $name: the net must join exactly two instance pins"
  }
  set top [[$tech findLayer $top_layer] getRoutingLevel]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top} {
      lappend layers $layer
    }
  }
  set cells {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend cells [concat [flow_gcell_span [$grid getGridX] $x] [flow_gcell_span [$grid getGridY] $y]]
  }
  $net clearGuides
  foreach cell $cells {
    lassign $cell x0 x1 y0 y1
    foreach layer $layers {
      odb::dbGuide_create $net $layer $layer [odb::Rect guide $x0 $y0 $x1 $y1] 0
    }
  }
  lassign [lindex $cells 0] ax0 ax1 ay0 ay1
  lassign [lindex $cells 1] bx0 bx1 by0 by1
  set layer [$tech findLayer $top_layer]
  odb::dbGuide_create $net $layer $layer [odb::Rect guide [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
    [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]] 0
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    odb::dbWire_destroy [$net getWire]
  }
  return [llength [$net getGuides]]
}

# Return the register and macro clock pins behind an instance's output,
# through buffers, inverters and clock gates.
proc flow_tree_sinks {inst_name} {
  set sinks {}
  set pending [get_nets -of_objects [get_pins -of_objects [get_cells $inst_name] -filter "direction==output"]]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set inst [get_property $pin instance]
      if {[get_property $inst is_clock_gate] || (![get_property $inst is_sequential] && ![get_property $inst is_macro]
          && ![get_property $inst is_memory])} {
        lappend pending {*}[get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction==output"]]
      } else {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Return the mean late arrival of the rising edge at the given pins.
proc flow_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "inf" && $arrival ne "-inf" && $arrival > -1e9} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "no arrival at any of [llength $pins] pins"
  }
  return [expr {$sum / $count}]
}

# Return the value of a one-dimensional Liberty table of a pin's timing arc
# at the given input slew, read from the Liberty file itself, since the
# timer does not report the clock tree paths of a hardened block.
proc flow_liberty_table {file pin timing_type slew} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set in_pin 0
  set in_arc 0
  set template ""
  set values ""
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^pin\("?([^")]+)"?\)} $line -> name]} {
      set in_pin [expr {$name eq $pin}]
    } elseif {$in_pin && [string match "timing_type : $timing_type;" $line]} {
      set in_arc 1
    } elseif {$in_arc && [regexp {^cell_rise\((\w+)\)} $line -> template]} {
    } elseif {$in_arc && $template ne "" && [regexp {^values\("([^"]*)"} $line -> values]} {
      break
    }
  }
  if {$values eq ""} {
    error "$file: no $timing_type table for pin $pin"
  }
  set index ""
  set in_template 0
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^lu_table_template\((\w+)\)} $line -> name]} {
      set in_template [expr {$name eq $template}]
    } elseif {$in_template && [regexp {^index_1\("([^"]*)"} $line -> index]} {
      break
    }
  }
  if {$index eq ""} {
    error "$file: no index of template $template"
  }
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

# Return the middle of the clock tree path range that a hardened block's
# slow-corner timing view gives at its clock pin, at the pin's slew. The
# timer does not add it to the arrival at the pin.
proc flow_block_internal_latency {pin} {
  set inst [get_property $pin instance]
  set cell [get_property $inst ref_name]
  set liberty [lsearch -inline -glob [flow_env FLOW_LIBS_SLOW] */${cell}_slow.lib]
  if {$liberty eq ""} {
    error "no slow-corner timing view of $cell"
  }
  set name [get_property $pin lib_pin_name]
  set slew [get_property $pin slew_max]
  set early [flow_liberty_table $liberty $name min_clock_tree_path $slew]
  set late [flow_liberty_table $liberty $name max_clock_tree_path $slew]
  return [expr {($early + $late) / 2}]
}

# Return the mean latency of the registers behind a trunk cell: the arrival
# at each register and SRAM clock pin, and at each hardened block's clock pin
# the arrival plus the block's own latency. Arrivals are divided by the late
# derate of the clock path, where the constraints set one.
proc flow_tap_latency {tap {derate 1.0}} {
  set sum 0.0
  set count 0
  foreach pin [flow_tree_sinks $tap] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "inf" || $arrival eq "-inf" || $arrival < -1e9} {
      continue
    }
    set arrival [expr {$arrival / $derate}]
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] && ![get_property $inst is_memory]} {
      set arrival [expr {$arrival + [flow_block_internal_latency $pin]}]
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no register behind $tap"
  }
  return [expr {$sum / $count}]
}

# Delay a tap of a planned trunk, one buffer at a time in front of it, until
# the mean latency of the registers behind it meets the target. Each
# buffer is timed before the next, and is held like the trunk.
proc flow_delay_tap {tap target buffer_master limit} {
  set mean [flow_tap_latency $tap]
  set start $mean
  set step 0.10
  set added 0
  while {$added < $limit && $mean + $step / 2 < $target} {
    incr added
    set tap_inst [[flow_block] findInst $tap]
    set input_net [[$tap_inst findITerm A] getNet]
    unset_dont_touch $tap
    unset_dont_touch [get_nets [$input_net getName]]
    set buffer [flow_trunk_buffer ${tap}_delay$added $buffer_master \
      {*}[lmap value [$tap_inst getLocation] {flow_um $value}] [list [$tap_inst findITerm A]]]
    foreach inst [list $tap [$buffer getName]] {
      set_dont_touch $inst
    }
    foreach net [list $input_net [[$buffer findITerm X] getNet]] {
      set_dont_touch [get_nets [$net getName]]
    }
    estimate_parasitics -placement
    set step [expr {[flow_tap_latency $tap] - $mean}]
    set mean [flow_tap_latency $tap]
  }
  puts [format "%s: %d buffers in front, register latency %.3f ns to %.3f ns, target %.3f ns" \
    $tap $added $start $mean $target]
  return $added
}

# Bring every tap of a planned trunk to the latest of their register
# latencies, timed without derate.
proc flow_balance_taps {taps buffer_master limit} {
  foreach kind {-early -late} {
    foreach delay {-cell_delay -net_delay} {
      set_timing_derate $kind $delay 1.0
    }
  }
  estimate_parasitics -placement
  set target -inf
  foreach tap $taps {
    set latency [flow_tap_latency $tap]
    puts [format "%s: register latency %.3f ns" $tap $latency]
    set target [expr {max($target, $latency)}]
  }
  foreach tap $taps {
    flow_delay_tap $tap $target $buffer_master $limit
  }
}

# Bring the taps of a routed trunk together on the extracted wires, so that
# the arrivals behind all of them span the least time. Each tap gets a whole
# number of buffers in front, a step being the delay that one buffer added
# in the clock stage. The counts start from the lag of each tap's mean
# behind the latest mean, and one buffer more or less at a tap is kept
# while it narrows the span, because a tap with a wide spread of its own
# sets the span by its earliest or latest pins rather than by its mean. The
# caller routes the new cells. Returns the number of buffers added.
proc flow_rebalance_taps {taps buffer_master step derate} {
  set ranges {}
  foreach tap $taps {
    set early inf
    set late -inf
    set sum 0.0
    set count 0
    foreach pin [flow_tree_sinks $tap] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "inf" || $arrival eq "-inf" || $arrival < -1e9} {
        continue
      }
      set arrival [expr {$arrival / $derate}]
      set inst [get_property $pin instance]
      if {[get_property $inst is_macro] && ![get_property $inst is_memory]} {
        set arrival [expr {$arrival + [flow_block_internal_latency $pin]}]
      }
      set early [expr {min($early, $arrival)}]
      set late [expr {max($late, $arrival)}]
      set sum [expr {$sum + $arrival}]
      incr count
    }
    if {$count == 0} {
      error "no register behind $tap"
    }
    dict set ranges $tap [list $early $late [expr {$sum / $count}]]
  }

  # start from the means
  set target [tcl::mathfunc::max {*}[lmap tap $taps {lindex [dict get $ranges $tap] 2}]]
  set counts {}
  foreach tap $taps {
    dict set counts $tap [expr {max(0, int(round(($target - [lindex [dict get $ranges $tap] 2]) / $step)))}]
  }

  # then narrow the span one buffer at a time
  set span [flow_tap_span $ranges $counts $step]
  set better 1
  while {$better} {
    set better 0
    foreach tap $taps {
      foreach change {-1 1} {
        set trial $counts
        dict incr trial $tap $change
        if {[dict get $trial $tap] < 0} {
          continue
        }
        set trial_span [flow_tap_span $ranges $trial $step]
        if {$trial_span < $span - 1e-6} {
          set counts $trial
          set span $trial_span
          set better 1
        }
      }
    }
  }

  set added 0
  foreach tap $taps {
    lassign [dict get $ranges $tap] early late mean
    set count [dict get $counts $tap]
    puts [format "%s: register latency %.3f to %.3f ns, mean %.3f ns, %d buffers" $tap $early $late $mean $count]
    set tap_inst [[flow_block] findInst $tap]
    set first [llength [lsearch -all -glob [lmap inst [[flow_block] getInsts] {$inst getName}] ${tap}_delay*]]
    for {set i 1} {$i <= $count} {incr i} {
      set input_net [[$tap_inst findITerm A] getNet]
      unset_dont_touch $tap
      unset_dont_touch [get_nets [$input_net getName]]
      set buffer [flow_trunk_buffer ${tap}_delay[expr {$first + $i}] $buffer_master \
        {*}[lmap value [$tap_inst getLocation] {flow_um $value}] [list [$tap_inst findITerm A]]]
      foreach inst [list $tap [$buffer getName]] {
        set_dont_touch $inst
      }
      foreach net [list $input_net [[$buffer findITerm X] getNet]] {
        set_dont_touch [get_nets [$net getName]]
      }
      incr added
    }
  }
  puts [format "taps: arrivals expected to span %.3f ns" $span]
  return $added
}

# Return the span of the arrivals behind the taps, each range moved by its
# count of steps.
proc flow_tap_span {ranges counts step} {
  set early inf
  set late -inf
  dict for {tap range} $ranges {
    set shift [expr {[dict get $counts $tap] * $step}]
    set early [expr {min($early, [lindex $range 0] + $shift)}]
    set late [expr {max($late, [lindex $range 1] + $shift)}]
  }
  return [expr {$late - $early}]
}

# Put a matched distribution from (x, y) to four pins sorted from west to
# east: a chain to a branch point midway between each pair, then a chain
# from there to each pin, with the last buffer beside the pin. Every pin
# gets the same length of wire and the same cells behind the start. The
# chain to each pin is named after its label.
proc flow_trunk_h {prefix master x y spacing iterms labels} {
  foreach side {west east} pair [list [lrange $iterms 0 1] [lrange $iterms 2 3]] \
      names [list [lrange $labels 0 1] [lrange $labels 2 3]] {
    set pin_x [lmap iterm $pair {lindex [flow_pin_place $iterm] 0}]
    set branch_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
    flow_trunk_chain ${prefix}_$side $master $x $branch_x $y $spacing $pair
    foreach iterm $pair pin $pin_x name $names {
      flow_trunk_chain ${prefix}_$name $master $branch_x $pin $y $spacing [list $iterm]
    }
  }
}
