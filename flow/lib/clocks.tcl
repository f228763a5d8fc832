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
# at every corner.
proc flow_balance_clock {clock reference pattern buffer_master limit} {
  set root [get_nets -of_objects [get_ports $clock]]
  set target [flow_mean_latency $reference $pattern]
  set own [flow_mean_latency $clock *]
  puts [format "%s: mean latency %.3f ns, %s at %s: %.3f ns" $clock $own $reference $pattern $target]
  set added 0
  while {$added < $limit} {
    incr added
    set name ${clock}_delay$added
    set buffer [insert_buffer -net $root -buffer_cell $buffer_master -buffer_name $name -net_name ${name}_in]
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

# Return the clock nets from the roots to the last buffers: every net of a
# clock network that drives anything besides register and SRAM clock pins,
# such as a buffer, a clock gate, a partition's clock pin or the forwarded
# clock's driver.
proc flow_clock_trunk_nets {} {
  set trunks {}
  foreach net [[flow_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || ![get_property $pin is_register_clock]} {
        set trunk 1
        break
      }
    }
    if {$trunk} {
      lappend trunks [$net getName]
    }
  }
  return $trunks
}
