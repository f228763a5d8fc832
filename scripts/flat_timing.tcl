# Flat timing across the hierarchy

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set mode [setting FLAT_MODE]
set corners [setting FLAT_CORNERS]
set reports [setting FLAT_REPORTS]
file mkdir $reports
set passed 0
set failed 0

proc result {ok name detail} {
  puts [format "%-4s  %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {$ok} {
    incr ::passed
  } else {
    incr ::failed
  }
}

proc finish {} {
  puts "flat timing $::mode: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Every view, netlist, parasitics file and constraint file is there
if {[catch {
  set inputs [concat [setting FLAT_LEFS] [setting FLAT_NETLISTS] [setting FLAT_SDC]]
  foreach corner $corners {
    set upper [string toupper $corner]
    lappend inputs {*}[setting FLAT_LIBS_$upper] [setting FLAT_TOP_SPEF_$upper] [setting FLAT_BLOCK_SPEF_$upper]
  }
  set runs [setting FLAT_SIGNOFF_RUNS]
} message]} {
  result 0 "$mode/inputs" "could not run: $message"
  finish
}
set missing {}
foreach path $inputs {
  if {![file isfile $path]} {
    lappend missing $path
  }
}
if {$missing ne {}} {
  result 0 "$mode/inputs" "[llength $missing] of [llength $inputs] files missing: [join $missing {, }]"
  finish
}
result 1 "$mode/inputs" "all [llength $inputs] files there"

# The sign-off runs that wrote the netlists and parasitics read the DEFs that
# are there now. A run on an older layout would time that layout instead.
foreach run $runs {
  set name "$mode/layout/[file tail $run]"
  if {[catch {
    set stream [open [file join $run report.json]]
    set text [read $stream]
    close $stream
    set defs {}
    set stale {}
    foreach {match def sum} [regexp -all -inline {"([^"]+\.def)"\s*:\s*"([0-9a-f]{64})"} $text] {
      lappend defs $def
      if {[lindex [exec sha256sum $def] 0] ne $sum} {
        lappend stale $def
      }
    }
    if {$defs eq {}} {
      result 0 $name "report.json of the run names no DEF among its inputs"
    } elseif {$stale ne {}} {
      result 0 $name "the run read another [join $stale {, }] than the one there now"
    } else {
      result 1 $name "the run read [join $defs {, }] as it is now"
    }
  } message]} {
    result 0 $name "could not run: $message"
  }
}

# Any error from here on is a failed check, never a silent pass.
if {[catch {

  # Read the views of every corner
  puts "== flat timing $mode: reading views"
  foreach lef [setting FLAT_LEFS] {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [setting FLAT_LIBS_[string toupper $corner]] {
      read_liberty -corner $corner $lib
    }
  }

  # Link the top with the partition's own netlist in place of its abstract
  puts "== flat timing $mode: linking [setting FLAT_TOP]"
  foreach netlist [setting FLAT_NETLISTS] {
    read_verilog $netlist
  }
  link_design -hier [setting FLAT_TOP]

  # Read each level's parasitics, one partition copy at a time
  set instances [setting FLAT_BLOCK_INSTANCES]
  foreach corner $corners {
    set upper [string toupper $corner]
    puts "== flat timing $mode: parasitics at the $corner corner"
    read_spef -corner $corner [setting FLAT_TOP_SPEF_$upper]
    foreach instance $instances {
      read_spef -corner $corner -path $instance [setting FLAT_BLOCK_SPEF_$upper]
    }
  }

  # Read the top's constraints behind the built tree
  set ::clock_tree_built 1
  read_sdc [setting FLAT_SDC]
} message]} {
  result 0 "$mode/read" "could not run: $message"
  finish
}

# Every driver of both levels that has a load has parasitics. The sign-off
# extraction writes no net for an input port that drives nothing (the unread
# AXI4-Lite bits), so such drivers are listed apart instead of failing.
proc loads {name} {
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  if {$object eq ""} {
    return -1
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return 0
  }
  set pins [get_pins -quiet -of_objects $net -filter "direction==input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction==output"]
  return [expr {[llength $pins] + [llength $ports]}]
}

if {[catch {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set sections {}
  set listed {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) .*drivers\.$} $line - count]} {
      lappend sections $count
      lappend listed {}
    } elseif {[string trim $line] ne "" && $sections ne {}} {
      lset listed end [concat [lindex $listed end] [list [string trim $line]]]
    }
  }
  if {[llength $sections] != 2 || [llength [lindex $listed 0]] != [lindex $sections 0]
      || [llength [lindex $listed 1]] != [lindex $sections 1]} {
    error "unread annotation report: $annotation"
  }
  set missing {}
  set unloaded {}
  foreach name [concat {*}$listed] {
    if {[loads $name] == 0} {
      lappend unloaded $name
    } else {
      lappend missing $name
    }
  }
  if {$unloaded ne {}} {
    puts "NOTE  $mode/parasitics: [llength $unloaded] drivers without a load and without parasitics: [join $unloaded {, }]"
  }
  set detail "[llength $missing] drivers with a load and without parasitics or with them in part"
  if {$missing ne {}} {
    append detail ": [join [lrange $missing 0 9] {, }]"
  }
  result [expr {$missing eq {}}] "$mode/parasitics" $detail
} message]} {
  result 0 "$mode/parasitics" "could not run: $message"
}

# Worst setup and hold slack of each clock at each corner
proc worst {corner delay args} {
  set found {}
  foreach end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] {
    set slack [get_property $end slack]
    if {$found eq {} || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $end startpoint]] \
                   [get_full_name [get_property $end endpoint]]]
    }
  }
  return $found
}

set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_full_name $clock]
}
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    foreach clock [lsort $clocks] {
      set name "$mode/$corner/$check/$clock"
      if {[catch {worst $corner $delay -path_group $clock} found]} {
        result 0 $name "could not run: $found"
        continue
      }
      if {$found eq {}} {
        puts "NONE  $name: no path ends on this clock"
        continue
      }
      lassign $found slack from to
      result [expr {$slack >= 0}] $name [format "WNS %.3f ns, %s to %s" $slack $from $to]
    }

    # every path group, the asynchronous and gating checks among them
    set name "$mode/$corner/$check/all"
    if {[catch {worst $corner $delay} found] || $found eq {}} {
      result 0 $name "no worst path found: $found"
    } else {
      lassign $found slack from to
      result [expr {$slack >= 0}] $name [format "WNS %.3f ns, %s to %s" $slack $from $to]
    }
    report_checks -path_delay $delay -corner $corner -group_path_count 5 -fields {slew capacitance} \
      -digits 3 > $reports/$mode.$corner.$check.rpt

    # worst path of each group with both clock paths in full, for tracing
    report_checks -path_delay $delay -corner $corner -format full_clock_expanded \
      -fields {slew capacitance input_pins fanout} -digits 3 > $reports/$mode.$corner.$check.worst.rpt
  }
}

# Bridge between the AXI and core clocks, both ways, register to register
set bridge [setting FLAT_BRIDGE]
foreach corner $corners {
  foreach {check delay} {setup max hold min} {
    foreach {launch capture} [list {*}$bridge [lindex $bridge 1] [lindex $bridge 0]] {
      set name "$mode/$corner/$check/$launch-$capture"
      set ends [list -from [all_registers -clock $launch] -to [all_registers -clock $capture -data_pins]]
      if {[catch {worst $corner $delay {*}$ends} found]} {
        result 0 $name "could not run: $found"
        continue
      }
      if {$found eq {}} {
        result 0 $name "no path from $launch to $capture, where the bridge has some"
        continue
      }
      lassign $found slack from to
      result [expr {$slack >= 0}] $name [format "WNS %.3f ns, %s to %s" $slack $from $to]
      report_checks -path_delay $delay -corner $corner {*}$ends \
        -fields {slew capacitance} -digits 3 > $reports/$mode.$corner.$check.$launch-$capture.rpt
    }
  }
}

# Clock skew of the partition crossings: every register pair whose path
# passes a partition pin, launched in the top and captured in a partition or
# the reverse. Arrivals are late arrivals of the rising edge at the clock
# pins, without derate. With the fast corner loaded too, the late arrival of
# a clock pin is the slow corner's, because every delay is longer there.
proc block_of {name instances} {
  foreach instance $instances {
    if {[string match "$instance/*" $name]} {
      return $instance
    }
  }
  return ""
}

proc pair_text {count noun figures} {
  lassign $figures skew launch_name launch capture_name capture pin
  return [format "%d %s, worst |capture - launch| %.3f ns: launch %s at %.3f ns, capture %s at %.3f ns, through %s" \
            $count $noun $skew $launch_name $launch $capture_name $capture $pin]
}

if {[catch {
  set budget [setting FLAT_CROSSING_SKEW]
  set skew_corner [setting FLAT_CROSSING_CORNER]
  set skew_mode [setting FLAT_CROSSING_MODE]
  set instances [setting FLAT_BLOCK_INSTANCES]
  if {$skew_corner ni $corners} {
    error "the corner $skew_corner is not loaded"
  }
  unset_timing_derate
  puts "== flat timing $mode: clock skew of the partition crossings at the $skew_corner corner, derates set to 1.0"

  # List the register pairs through each partition pin
  set most 1000
  set pairs {}
  set through 0
  set skipped 0
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      set ends [find_timing_paths -through $pin -path_delay max -corner $skew_corner \
                  -group_path_count 1000000 -endpoint_path_count $most -unique_paths_to_endpoint]
      if {$ends ne {}} {
        incr through
      }
      set per_end {}
      foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        dict incr per_end [get_full_name $finish]
        if {[dict get $per_end [get_full_name $finish]] >= $most} {
          error "[get_full_name $finish] has $most paths through [get_full_name $pin], so some pairs may be missing"
        }
        if {[get_property $start is_port] || [get_property $finish is_port]} {
          incr skipped
          continue
        }
        set launch_pin [get_pins -quiet -of_objects [get_property $start instance] -filter "is_register_clock"]
        set capture_pin [get_property $end endpoint_clock_pin]
        if {[llength $launch_pin] != 1 || $capture_pin eq ""} {
          error "no single clock pin at [get_full_name $start] or [get_full_name $finish]"
        }
        set launch_block [block_of [get_full_name $launch_pin] $instances]
        set capture_block [block_of [get_full_name $capture_pin] $instances]
        if {$launch_block eq "" && $capture_block eq ""} {
          error "[get_full_name $start] to [get_full_name $finish] passes [get_full_name $pin] with neither end in a partition"
        }
        if {$launch_block ne "" && $capture_block ne ""} {
          set kind between
        } elseif {[get_property [get_property $capture_pin instance] is_clock_gate]} {
          set kind gates
        } else {
          set kind registers
        }
        set key "[get_full_name $launch_pin] [get_full_name $capture_pin]"
        if {![dict exists $pairs $key]} {
          dict set pairs $key [list $launch_pin $capture_pin [get_full_name $pin] $kind]
        }
      }
    }
  }

  # Find the worst pair of each kind
  set table [open $reports/$mode.crossing_skew.tsv w]
  puts $table "launch\tcapture\tpin\tlaunch_ns\tcapture_ns\tskew_ns\tkind"
  set counts {registers 0 gates 0 between 0}
  set worst {registers {} gates {} between {}}
  dict for {key pair} $pairs {
    lassign $pair launch_pin capture_pin pin kind
    set launch [get_property $launch_pin arrival_max_rise]
    set capture [get_property $capture_pin arrival_max_rise]
    set skew [expr {abs($capture - $launch)}]
    dict incr counts $kind
    puts $table [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%s" [get_full_name $launch_pin] [get_full_name $capture_pin] \
                   $pin $launch $capture $skew $kind]
    if {[dict get $worst $kind] eq {} || $skew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $skew [get_full_name $launch_pin] $launch [get_full_name $capture_pin] $capture $pin]
    }
  }
  close $table

  set name "$mode/$skew_corner/crossing_skew"
  if {[dict get $counts registers] == 0} {
    result 0 $name "no register pair between the top and a partition passes the partitions' pins ($skipped paths from or to ports)"
  } else {
    set skew [lindex [dict get $worst registers] 0]
    set detail "[pair_text [dict get $counts registers] "register pairs through $through partition pins" \
                   [dict get $worst registers]]; budget $budget ns"
    if {$mode eq $skew_mode} {
      result [expr {$skew <= $budget + 1e-9}] $name $detail
    } else {
      puts "NOT JUDGED  $name: $detail, judged in $skew_mode"
    }
  }

  # Clock gates take their enables at the gate, upstream of their registers,
  # so their pairs are listed apart and timed by the slack items above.
  foreach {kind text} {gates "captured by a clock gate" between "from one partition to another"} {
    if {[dict get $counts $kind] > 0} {
      puts "NOTE  $name: [pair_text [dict get $counts $kind] "pairs $text" [dict get $worst $kind]], not judged"
    }
  }
  puts "pairs written to $reports/$mode.crossing_skew.tsv"
} message]} {
  result 0 "$mode/crossing_skew" "could not run: $message"
}

finish
