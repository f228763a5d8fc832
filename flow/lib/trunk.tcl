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
# microns. The buffer and the net that it drives take exactly the given
# names, so that reports and checks can find them.
proc flow_trunk_buffer {name master x y iterms} {
  set pins [lmap iterm $iterms {flow_sta_pin $iterm}]
  set location [list [format %.2f $x] [format %.2f $y]]
  insert_buffer -buffer_cell $master -load_pins $pins -location $location -buffer_name $name -net_name $name \
    -load_pins_on_diff_nets
  set block [flow_block]
  set net [[lindex $iterms 0] getNet]
  set inst [$net getFirstDriverInst]
  if {$inst eq "NULL" || $inst eq ""} {
    error "trunk buffer $name: no driver on its output net"
  }
  if {[$inst getName] ne $name} {
    $inst rename $name
  }
  if {[$net getName] ne $name} {
    $net rename $name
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
# its registers and drives them alone. Returns the number of copies made.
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
  return [expr {$regions - 1}]
}

# Copy every clock gate of the given master whose registers span more than
# the reach along x.
proc flow_split_clock_gates {master reach} {
  set copies 0
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set made [flow_split_clock_gate $inst $reach]
      if {$made > 0} {
        puts [format "%s: %d copies, one for each region of %.0f um" [$inst getName] $made $reach]
      }
      incr copies $made
    }
  }
  return $copies
}
