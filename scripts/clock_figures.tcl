# Utilization and clock tree figures of one level

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set level [setting CLOCK_LEVEL]
set corner [setting CLOCK_CORNER]
set mode [setting CLOCK_MODE]
set reports [setting CLOCK_REPORTS]
set scene "$level/$corner/$mode"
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
  puts "clock figures $::scene: $::passed passed, $::failed failed"
  exit [expr {$::failed > 0 || $::passed == 0}]
}

# Record every clock-path transition limit that the constraints set, so
# that the slews can be held to it.
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set words [lsearch -all -inline -not -regexp $args {^-(clock_path|data_path|rise|fall)$}]
    set objects {}
    foreach object [lrange $words 1 end] {
      foreach clock [get_clocks -quiet $object] {
        lappend objects [get_full_name $clock]
      }
    }
    lappend ::clock_path_limits [list [lindex $words 0] $objects]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

if {[catch {
  puts "== clock figures $scene: reading the layout"
  foreach lef [setting CLOCK_LEFS] {
    read_lef $lef
  }
  foreach lib [setting CLOCK_LIBS] {
    read_liberty $lib
  }
  read_def [setting CLOCK_DEF]
  read_spef [setting CLOCK_SPEF]
  set ::clock_tree_built 1
  read_sdc [setting CLOCK_SDC]
} message]} {
  result 0 "$scene/read" "could not run: $message"
  finish
}

# Every driver has parasitics
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
set counts [regexp -all -inline {Found (\d+) } $annotation]
if {[llength $counts] != 4} {
  result 0 "$scene/parasitics" "unread annotation report: $annotation"
} else {
  set missing [expr {[lindex $counts 1] + [lindex $counts 3]}]
  result [expr {$missing == 0}] "$scene/parasitics" "$missing drivers without parasitics or with them in part"
}

# Utilization: cell area over the rows outside the macros and their halos
proc utilization {} {
  set block [ord::get_db_block]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL" || $halo eq ""} {
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set spans {}
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin]} {
        lappend spans [list [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}]]
      }
    }
    set covered 0
    set reach -inf
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $reach} {
        incr covered [expr {$high - $low}]
        set reach $high
      } elseif {$high > $reach} {
        incr covered [expr {$high - $reach}]
        set reach $high
      }
    }
    set free [expr {$free + double([$box dx] - $covered) * [$box dy]}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
  }
  set units [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  return [list [expr {100.0 * $cells / $free}] [expr {$cells / $units}] [expr {$free / $units}]]
}

# Pins of one clock's tree, found from its sources through buffers,
# inverters, clock gates and other combinational cells. Registers, macros
# and ports end it.
proc tree_pins {clock} {
  set pins {}
  set sinks {}
  set pending {}
  set seen {}
  foreach source [get_property $clock sources] {
    lappend pins $source
    lappend pending [get_nets -quiet -of_objects $source]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "" || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      lappend pins $pin
      set inst [get_property $pin instance]
      if {[get_property $inst is_clock_gate] || ![get_property $inst is_sequential] \
            && ![get_property $inst is_macro] && ![get_property $inst is_memory]} {
        foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
          lappend pins $output
          lappend pending [get_nets -quiet -of_objects $output]
        }
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $pins $sinks]
}

if {[catch {utilization} figures]} {
  result 0 "$scene/utilization" "could not run: $figures"
} else {
  lassign $figures percent cells free
  puts [format "FIGURE %s utilization_pct %.2f (%.0f um2 of cells over %.0f um2 of rows outside macros and halos)" \
          $scene $percent $cells $free]
}

set limits {}
foreach entry $clock_path_limits {
  lassign $entry value clocks
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock $value
    }
  }
}
puts "clock-path transition limits of the constraints: [expr {[dict size $limits] ? $limits : {none}}]"

# Latency, skew and clock-pin slew of each clock
set table [open $reports/clock_slew.$corner.$mode.tsv w]
puts $table "clock\tpin\tslew_ns\tlimit_ns"
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {[catch {tree_pins $clock} tree]} {
    result 0 "$scene/$name" "could not run: $tree"
    continue
  }
  lassign $tree pins sinks
  if {[llength $sinks] == 0} {
    puts "NONE  $scene/$name: no register or macro clock pin in its tree ([llength $pins] pins)"
    continue
  }

  # Latency at the register and SRAM clock pins, late and early arrivals of
  # the rising edge, derates included. The clock pins of hardened blocks
  # are counted apart, since their own trees add to them.
  set registers {}
  set blocks {}
  foreach pin $sinks {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] && ![get_property $inst is_memory]} {
      lappend blocks $pin
    } else {
      lappend registers $pin
    }
  }
  foreach {kind group} [list registers $registers blocks $blocks] {
    if {[llength $group] == 0} {
      continue
    }
    set early inf
    set late -inf
    set total 0.0
    foreach pin $group {
      set early [expr {min($early, [get_property $pin arrival_min_rise])}]
      set late [expr {max($late, [get_property $pin arrival_max_rise])}]
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    result 1 "$scene/$name/latency/$kind" [format "insertion delay %.3f to %.3f ns, mean %.3f, skew %.3f ns, %d pins" \
      $early $late [expr {$total / [llength $group]}] [expr {$late - $early}] [llength $group]]
  }

  # Slew at every pin of the tree
  set worst -inf
  set worst_pin ""
  set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
  set over 0
  foreach pin [lsort -unique $pins] {
    set slew [get_property $pin slew_max]
    puts $table "$name\t[get_full_name $pin]\t$slew\t$limit"
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
    }
  }
  set detail [format "worst %.3f ns at %s, %d pins" $worst $worst_pin [llength [lsort -unique $pins]]]
  if {$limit eq ""} {
    puts "NOT JUDGED  $scene/$name/clock_slew: $detail; the constraints set no clock-path transition limit"
  } else {
    result [expr {$over == 0}] "$scene/$name/clock_slew" "$detail, $over over the limit of $limit ns"
  }
}
close $table
puts "pin slews written to $reports/clock_slew.$corner.$mode.tsv"
finish
