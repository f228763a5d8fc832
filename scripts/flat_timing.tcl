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

finish
