# Flow library: clock latency at chosen registers

# Return the mean latency of a clock's rising edge at the clock pins of the
# registers whose names match the pattern, at the slow corner.
proc flow_mean_latency {clock pattern} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    if {![string match $pattern [get_full_name [get_property $pin instance]]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "-inf" || $arrival eq "inf"} {
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "no register of $clock matches $pattern"
  }
  return [expr {$sum / $count}]
}

# Delay a clock's whole tree until its registers meet the reference clock's
# registers that match the pattern. Buffers go in one by one at the clock's
# root, each timed before the next, so the chain tracks the tree's own cells
# at every corner. They stand in a row from the port at the given spacing:
# packed at the port, the router found no Metal4 access to one of their pins.
proc flow_balance_clock {clock reference pattern buffer_master limit spacing} {
  set root [get_nets -of_objects [get_ports $clock]]
  set port [[flow_block] findBTerm $clock]
  set port_x [flow_um [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]]
  set port_y [flow_um [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]]
  set die [[flow_block] getDieArea]
  set row_y [expr {$port_y > [flow_um [$die yMax]] / 2 ? $port_y - 20.0 : $port_y + 20.0}]
  set target [flow_mean_latency $reference $pattern]
  set own [flow_mean_latency $clock *]
  puts [format "%s: mean latency %.3f ns, %s at %s: %.3f ns" $clock $own $reference $pattern $target]
  set added 0
  set chain {}
  while {$added < $limit} {
    incr added
    set name ${clock}_delay$added
    # The new buffer follows the port, so the earlier ones move one place
    # further along the row.
    foreach earlier $chain {
      lassign [$earlier getLocation] x y
      $earlier setLocation [expr {$x + [flow_dbu $spacing]}] $y
    }
    set location [list [format %.2f [expr {$port_x + $spacing}]] [format %.2f $row_y]]
    set buffer [insert_buffer -net $root -buffer_cell $buffer_master -location $location -buffer_name $name \
      -net_name ${name}_in]
    lappend chain [[flow_block] findInst [get_full_name $buffer]]
    if {$added == 1} {
      set first $buffer
    }
    estimate_parasitics -placement
    set step [expr {[flow_mean_latency $clock *] - $own}]
    set own [flow_mean_latency $clock *]
    if {$own + $step / 2 > $target} {
      break
    }
  }
  puts [format "%s: %d buffers at the root, mean latency %.3f ns against %.3f ns" $clock $added $own $target]
  # Each buffer goes in next to the port, so the first one ends the chain.
  flow_split_clock_loads [get_full_name $first] $buffer_master $::clock_fanout_limit
  return $added
}

# Share the loads of a clock buffer out among new buffers that it drives, in
# groups of at most the fanout limit, taken in order of position so that each
# group is local. The last buffer of a delay chain takes over every load of
# the clock's port, which the tree builder left above the Liberty limit.
proc flow_split_clock_loads {driver buffer_master limit} {
  set net [get_nets -of_objects [get_pins $driver/X]]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    lassign [$inst getLocation] x y
    lappend loads [list $x $y $pin]
  }
  if {[llength $loads] <= $limit} {
    return 0
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set added 0
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {lindex $load 2}]
    incr added
    insert_buffer -buffer_cell $buffer_master -load_pins $pins -buffer_name ${driver}_split$added \
      -net_name ${driver}_split$added
  }
  estimate_parasitics -placement
  puts [format "%s: %d loads shared out among %d buffers" $driver [llength $loads] $added]
  return $added
}

# Return the clock nets from the roots to the last buffers: from each clock
# port, every net that feeds a buffer, an inverter, a clock gate's clock pin
# or a partition, followed through the buffers and gates. A partition's
# timing view marks its clock port as a register clock, but the partition's
# own tree lies behind it, so the net to it is trunk.
proc flow_clock_trunk_nets {} {
  set block [flow_block]
  set partitions [flow_env FLOW_BLACKBOX]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && $bterm ne "" && [$bterm getNet] ne "NULL"} {
        lappend pending [$bterm getNet]
      }
    }
  }
  set seen {}
  set trunks {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[lsearch -exact $partitions $master] >= 0} {
        set trunk 1
      } elseif {[flow_is_repeater [$inst getMaster]] ||
                ([string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set trunk 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$trunk} {
      lappend trunks [$net getName]
    }
  }
  return $trunks
}

# Return whether a master is a buffer, an inverter or a delay cell.
proc flow_is_repeater {master} {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  return [expr {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] && $signals == 2}]
}

# Stop the flow on clock trunk wiring outside the allowed layers, away from
# pin access. Wiring counts as pin access inside the outline of a cell on the
# net, or within the given distance of one of its pins, as the rule-compliance
# report counts it. Wiring above the highest layer is never pin access.
proc flow_check_clock_layers {nets lowest highest pin_access report} {
  set block [flow_block]
  set tech [[$block getDataBase] getTech]
  set low [[$tech findLayer $lowest] getRoutingLevel]
  set high [[$tech findLayer $highest] getRoutingLevel]
  set margin [flow_dbu $pin_access]
  set exceptions {}
  set ::flow_clock_layer_nets {}
  set ::flow_clock_layer_boxes {}
  set shape_count 0
  foreach name $nets {
    set net [$block findNet $name]
    set allowed {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend allowed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set box [$iterm getBBox]
      lappend allowed [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend allowed [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        incr shape_count
        set item [$shape cget -shape]
        if {[$item isVia]} {
          set via [$item getTechVia]
          if {$via eq "NULL" || $via eq ""} {
            set via [$item getVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
          set layer [[$via getBottomLayer] getName]-[[$via getTopLayer] getName]
        } else {
          set level [[$item getTechLayer] getRoutingLevel]
          set layer [[$item getTechLayer] getName]
        }
        if {$level > $high || ([$item isVia] && [[$via getTopLayer] getRoutingLevel] > $high)} {
          lappend ::flow_clock_layer_nets $name
          lappend ::flow_clock_layer_boxes [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
          lappend exceptions [format "%s: %s at (%.3f, %.3f) to (%.3f, %.3f), above %s" $name $layer \
            [flow_um [$item xMin]] [flow_um [$item yMin]] [flow_um [$item xMax]] [flow_um [$item yMax]] $highest]
          continue
        }
        if {$level >= $low} {
          continue
        }
        set box [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
        set inside 0
        foreach outer $allowed {
          lassign $outer x0 y0 x1 y1
          if {[lindex $box 0] >= $x0 && [lindex $box 1] >= $y0 && [lindex $box 2] <= $x1 && [lindex $box 3] <= $y1} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          lappend ::flow_clock_layer_nets $name
          lappend ::flow_clock_layer_boxes $box
          lappend exceptions [format "%s: %s at (%.3f, %.3f) to (%.3f, %.3f)" $name $layer \
            [flow_um [lindex $box 0]] [flow_um [lindex $box 1]] [flow_um [lindex $box 2]] [flow_um [lindex $box 3]]]
        }
      }
    }
  }
  set out [open $report w]
  puts $out "clock trunk wiring below $lowest outside pin access or above $highest: [llength $exceptions] in [llength $nets] nets ($shape_count shapes)"
  foreach line $exceptions {
    puts $out "  $line"
  }
  close $out
  puts "clock trunk wiring below $lowest outside pin access or above $highest: [llength $exceptions] in [llength $nets] nets ($shape_count shapes)"
  if {[llength $exceptions] > 0} {
    foreach line [lrange $exceptions 0 9] {
      puts "  $line"
    }
    error "clock trunk wiring below $lowest outside pin access or above $highest, see $report"
  }
}


# Return the signal nets with wiring that comes within the given distance of
# any of the boxes, in database units.
proc flow_nets_near {boxes distance} {
  set found {}
  foreach net [[flow_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
      continue
    }
    set reach [$wire getBBox]
    if {$reach eq "NULL" || $reach eq ""} {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$reach xMin] <= $x1 + $distance && [$reach xMax] >= $x0 - $distance &&
          [$reach yMin] <= $y1 + $distance && [$reach yMax] >= $y0 - $distance} {
        lappend found [$net getName]
        break
      }
    }
  }
  return $found
}

# Check the trunk layers of the routed design. The nets with wiring off the
# layers are routed again first, with the short nets around the offending
# shapes taken up too, so that the router can give the clock net the Metal4
# track over its pin; a plain second route laid the same jog again. The
# check is then made again, up to clock_layer_attempts times, and what is
# left stops the flow, with the database written to look at.
proc flow_check_trunk_layers {report drc_report failed_db} {
  set nets [flow_clock_trunk_nets]
  set rerouted 0
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {flow_check_clock_layers $nets Metal4 Metal5 $::clock_pin_access $report} message]} {
      return $rerouted
    }
    if {$attempt > $::clock_layer_attempts} {
      write_db $failed_db
      error $message
    }
    flow_step "trunk wiring off Metal4 and Metal5, attempt $attempt of $::clock_layer_attempts"
    set ::first_nets [lsort -unique $::flow_clock_layer_nets]

    # Move the cell whose pin the offending shape serves under the shape, so
    # that the Metal4 track that the router reached lies over the pin, and
    # take up the wires of all its nets.
    set moved {}
    foreach name $::flow_clock_layer_nets box $::flow_clock_layer_boxes {
      lassign $box x0 y0 x1 y1
      set nearest ""
      set best inf
      foreach iterm [[[flow_block] findNet $name] getITerms] {
        set pin [$iterm getBBox]
        set reach [expr {max(0, [$pin xMin] - $x1, $x0 - [$pin xMax]) + max(0, [$pin yMin] - $y1, $y0 - [$pin yMax])}]
        if {$reach < $best} {
          set best $reach
          set nearest $iterm
        }
      }
      set inst [$nearest getInst]
      if {[$inst getPlacementStatus] ni {PLACED} || [$inst getName] in $moved} {
        continue
      }
      set pin [$nearest getBBox]
      set dx [expr {($x0 + $x1) / 2 - ([$pin xMin] + [$pin xMax]) / 2}]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $dx}] $y
      lappend moved [$inst getName]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend ::first_nets [[$iterm getNet] getName]
        }
      }
    }
    if {[llength $moved] > 0} {
      # Fillers from an earlier stage leave no room to legalize the moved
      # cells; the caller places the fill again.
      remove_fillers
      detailed_placement
    }
    set ::first_nets [lsort -unique $::first_nets]
    set around {}
    foreach name [flow_nets_near $::flow_clock_layer_boxes [flow_dbu 3.0]] {
      set wire [[[flow_block] findNet $name] getWire]
      if {$name ni $::first_nets && [flow_um [expr {[[$wire getBBox] dx] + [[$wire getBBox] dy]}]] < 100.0} {
        lappend around $name
      }
    }
    flow_step "routing [llength $::first_nets] nets again ($::first_nets), [llength $moved] cells moved ($moved),\
      with [llength $around] nets around them"
    foreach name [concat $::first_nets $around] {
      set wire [[[flow_block] findNet $name] getWire]
      if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
      }
    }
    set ::first_route_args {}
    flow_hook first_nets
    detailed_route {*}$::first_route_args {*}[flow_route_limit] -output_drc $drc_report -verbose 1
    flow_route_again $drc_report $::route_retries
    set rerouted 1
  }
}

# Put a buffer in front of the clock pins of a clock's registers that
# arrive earlier than the latest of them by more than the aim, one
# buffer for each leaf net, placed at the middle of the pins that it takes.
# Arrivals are the slow corner's late ones with the given derate taken out.
# Clock gates and partitions are left out, as the spread targets leave them
# out. SRAMs are left out too, because their read paths bind: a buffer in
# front of the curve RAM's clock pin, with the pin's slow edge, took its
# read data 0.32 ns later and failed setup by 0.19 ns. Each pin gets one
# buffer's delay at most, so a level's aim must exceed that delay for no pin
# to end after the latest. Returns the number of buffers.
proc flow_raise_early_sinks {clock aim buffer_master derate} {
  set block [flow_block]
  set sinks {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock==1"] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_clock_gate] || [get_property $inst is_macro] || [get_property $inst is_memory]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "$clock: no arrival at [get_full_name $pin] ($arrival), left out"
      continue
    }
    lappend sinks [list [expr {$arrival / $derate}] $pin]
  }
  if {$sinks eq {}} {
    error "no register clock pin of $clock has an arrival"
  }
  set sinks [lsort -real -index 0 $sinks]
  set earliest [lindex $sinks 0 0]
  set latest [lindex $sinks end 0]
  set threshold [expr {$latest - $aim}]
  puts [format "%s: %d register clock pins from %.3f to %.3f ns, spread %.3f ns, aim %.3f ns" \
          $clock [llength $sinks] $earliest $latest [expr {$latest - $earliest}] $aim]

  # Early pins by leaf net
  set early {}
  foreach sink $sinks {
    lassign $sink arrival pin
    if {$arrival >= $threshold} {
      break
    }
    dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set added 0
  dict for {net pins} $early {
    set x 0
    set y 0
    foreach pin $pins {
      lassign [[$block findInst [get_full_name [get_property $pin instance]]] getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength $pins]
    set location [list [format %.2f [flow_um [expr {$x / $count}]]] [format %.2f [flow_um [expr {$y / $count}]]]]
    incr added
    set name ${clock}_raise$added
    set buffer [insert_buffer -buffer_cell $buffer_master -load_pins $pins -location $location \
      -buffer_name $name -net_name $name]
    set out [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    $out setSigType CLOCK
    puts [format "%s: %d clock pins of %s behind %s" $clock $count $net $name]
  }
  puts "$clock: $added buffers in front of early clock pins"
  return $added
}
