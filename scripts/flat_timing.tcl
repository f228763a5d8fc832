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

# Every driver of both levels has parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set counts [regexp -all -inline {Found (\d+) } $annotation]
if {[llength $counts] != 4} {
  result 0 "$mode/parasitics" "unread annotation report: $annotation"
} else {
  set missing [expr {[lindex $counts 1] + [lindex $counts 3]}]
  result [expr {$missing == 0}] "$mode/parasitics" "$missing drivers without parasitics or with them in part"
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
