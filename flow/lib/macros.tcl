# Flow library: registers at macro pins

# Return the macro instances whose master is one of the given cells.
proc flow_macros_of {cells} {
  set insts {}
  foreach inst [flow_macro_insts] {
    if {[[$inst getMaster] getName] in $cells} {
      lappend insts $inst
    }
  }
  return $insts
}

# Return the read-data nets of an SRAM that drive a register's D pin.
proc flow_read_nets {macro} {
  set nets {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Hold or free the read-data nets of the given SRAMs. While held, timing-driven
# placement puts no buffer on them, which would else stand between the macro
# and its read register.
proc flow_hold_read_nets {macros hold} {
  set count 0
  foreach macro $macros {
    foreach net [flow_read_nets $macro] {
      $net setDoNotTouch $hold
      incr count
    }
  }
  return $count
}

# Move the registers that an SRAM's read data drives straight into the first
# row in front of the pin that drives them, so that each read lands in a
# register at the macro's pins. Legal placement then settles them along
# that row.
proc flow_place_read_registers {macro halo} {
  set box [$macro getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set moved 0
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} {
        continue
      }
      set register [$load getInst]
      set width [[$register getMaster] getWidth]
      set height [[$register getMaster] getHeight]
      set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
      if {[$pin yMin] < $middle} {
        set y [expr {[$box yMin] - [flow_dbu $halo] - $height}]
      } else {
        set y [expr {[$box yMax] + [flow_dbu $halo]}]
      }
      $register setLocation $x $y
      incr moved
    }
  }
  if {$moved == 0} {
    error "no read registers found at [$macro getName]"
  }
  puts "[$macro getName]: $moved read registers moved to its pins"
}
