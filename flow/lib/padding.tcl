# Flow library: placement padding

# One site of padding on each side of every flop, clock gate and cell with
# five or more signal pins. Flops and clock gates are found by their
# Liberty clock pins, the rest by counting the signal pins of the LEF.
proc flow_padded_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isCore] || [$master isFiller]} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
          incr signal_pins
        }
      }
      set name [$master getName]
      set clock_pins [get_lib_pins -quiet -filter "is_clock==1" */$name/*]
      if {$signal_pins >= 5 || [llength $clock_pins] > 0} {
        lappend names $name
      }
    }
  }
  return [lsort $names]
}

proc flow_set_padding {} {
  set masters [flow_padded_masters]
  set_placement_padding -masters $masters -left 1 -right 1
  puts "padding of one site on each side: [llength $masters] masters"
  return $masters
}
