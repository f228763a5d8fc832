# Utilization and clock tree figures of one level

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# An empty value turns the item off, as at a level without that kind of pin
proc optional_setting {name} {
  if {![info exists ::env($name)]} {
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
  set target_corner [setting CLOCK_TARGET_CORNER]
  set target_mode [setting CLOCK_TARGET_MODE]
  set target_clock [setting CLOCK_TARGET_CLOCK]
  set register_spread [setting CLOCK_REGISTER_SPREAD]
  set block_spread [optional_setting CLOCK_BLOCK_SPREAD]
  set crossing_pin [optional_setting CLOCK_CROSSING_PIN]
  set signoff_run [setting CLOCK_SIGNOFF]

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
set judged [expr {$corner eq $target_corner && $mode eq $target_mode}]

# The sign-off run whose parasitics are read must have read the DEF that is
# there now, or the figures belong to another layout.
if {[catch {
  set stream [open [file join $signoff_run report.json]]
  set text [read $stream]
  close $stream
  set sums {}
  foreach {match checksum} [regexp -all -inline {"[^"]+\.def"\s*:\s*"([0-9a-f]{64})"} $text] {
    lappend sums $checksum
  }
  set sum [lindex [exec sha256sum [setting CLOCK_DEF]] 0]
  if {$sums eq {}} {
    result 0 "$scene/layout" "report.json of $signoff_run names no DEF among its inputs"
  } elseif {$sum ni $sums} {
    result 0 "$scene/layout" "the sign-off run $signoff_run read another DEF than [setting CLOCK_DEF]"
  } else {
    result 1 "$scene/layout" "the sign-off run $signoff_run read [setting CLOCK_DEF] as it is now"
  }
} message]} {
  result 0 "$scene/layout" "could not run: $message"
}

# Every driver that has a load has parasitics. The sign-off extraction
# writes no net for an input port that drives nothing (the unread AXI4-Lite
# bits), so such drivers are listed apart instead of failing.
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
    puts "NOTE  $scene/parasitics: [llength $unloaded] drivers without a load and without parasitics: [join $unloaded {, }]"
  }
  set detail "[llength $missing] drivers with a load and without parasitics or with them in part"
  if {$missing ne {}} {
    append detail ": [join [lrange $missing 0 9] {, }]"
  }
  result [expr {$missing eq {}}] "$scene/parasitics" $detail
} message]} {
  result 0 "$scene/parasitics" "could not run: $message"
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
# and output ports end it.
proc tree_pins {clock} {
  set pins {}
  set sinks {}
  set ports {}
  set pending {}
  set seen {}
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      set source [get_ports [get_full_name $source]]
      if {[get_property $source direction] eq "output"} {
        lappend ports $source
      }
    }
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
    foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
      if {$port ni $ports} {
        lappend pins $port
        lappend ports $port
      }
    }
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
  return [list $pins $sinks $ports]
}

# Place of a pin or port in um, the centre of its shapes
proc place {pin} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  if {[sta::object_type $pin] eq "Port"} {
    set box [[sta::sta_to_db_port $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
      set box [[sta::sta_to_db_inst [get_property $pin instance]] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  return [format "%.1f, %.1f" [expr {$x / $units}] [expr {$y / $units}]]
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
puts $table "clock\tpin\tslew_ns\tlimit_ns\tx_um\ty_um"
set trees {}
set slews {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  if {[catch {tree_pins $clock} tree]} {
    result 0 "$scene/$name" "could not run: $tree"
    continue
  }
  lassign $tree pins sinks ports

  # Keep the partitions' clock pins apart from the register and SRAM clock
  # pins, since the partitions' own trees add to them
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
  dict set trees $name [list $registers $blocks $ports]

  # Print the latency at the clock pins, from the early and late arrivals of
  # the rising edge, derates included
  if {[llength $sinks] == 0} {
    puts "NONE  $scene/$name: no register or macro clock pin in its tree ([llength $pins] pins)"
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

  # Hold the slew at every pin of the tree to the clock's limit
  set worst -inf
  set worst_pin ""
  set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
  set over 0
  set unique [lsort -unique $pins]
  foreach pin $unique {
    set slew [get_property $pin slew_max]
    dict set slews [get_full_name $pin] [list $name $slew $pin]
    puts $table "$name\t[get_full_name $pin]\t$slew\t$limit\t[join [split [place $pin] ,] \t]"
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
    }
  }
  set detail [format "worst %.3f ns at %s (%s um), %d pins" $worst [get_full_name $worst_pin] [place $worst_pin] \
                [llength $unique]]
  if {$limit eq ""} {
    result 0 "$scene/$name/clock_slew" "$detail; the constraints set no clock-path transition limit"
  } else {
    result [expr {$over == 0}] "$scene/$name/clock_slew" "$detail, $over over the limit of $limit ns"
  }
}
close $table
puts "pin slews written to $reports/clock_slew.$corner.$mode.tsv"

# Report the far end of the trunk's crossing from the N band to the S band
if {$crossing_pin eq ""} {
  puts "NONE  $scene/crossing: no crossing pin is named at this level"
} elseif {![dict exists $slews $crossing_pin]} {
  if {[get_pins -quiet $crossing_pin] eq ""} {
    result 0 "$scene/crossing" "pin $crossing_pin is not in the layout"
  } else {
    result 0 "$scene/crossing" "pin $crossing_pin is on no clock tree"
  }
} else {
  lassign [dict get $slews $crossing_pin] name slew pin
  set limit [expr {[dict exists $limits $name] ? [dict get $limits $name] : ""}]
  set detail [format "%s of %s at (%s um), slew %.3f ns" $crossing_pin $name [place $pin] $slew]
  if {$limit eq ""} {
    result 0 "$scene/crossing" "$detail; the constraints set no clock-path transition limit"
  } else {
    result [expr {$slew <= $limit}] "$scene/crossing" "$detail, limit $limit ns"
  }
}

# Take the derates off, so that the arrivals read as sign-off reports them
unset_timing_derate
puts "derates of the constraints set to 1.0 for the spreads below (late arrivals of the rising edge)"

proc spread {item pins limit} {
  set early ""
  set late ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$early eq "" || $arrival < [lindex $early 0]} {
      set early [list $arrival $pin]
    }
    if {$late eq "" || $arrival > [lindex $late 0]} {
      set late [list $arrival $pin]
    }
  }
  lassign $early first first_pin
  lassign $late last last_pin
  set width [expr {$last - $first}]
  set detail [format "spread %.3f ns over %d pins, earliest %.3f ns at %s (%s um), latest %.3f ns at %s (%s um)" \
                $width [llength $pins] $first [get_full_name $first_pin] [place $first_pin] \
                $last [get_full_name $last_pin] [place $last_pin]]
  if {$limit eq ""} {
    puts "NOT JUDGED  $item: $detail"
  } elseif {$::judged} {
    result [expr {$width <= $limit + 1e-9}] $item "$detail, target $limit ns"
  } else {
    puts "NOT JUDGED  $item: $detail, target $limit ns at $::target_corner/$::target_mode"
  }
}

# Judge the spreads of the main clock and print those of the others
if {![dict exists $trees $target_clock]} {
  result 0 "$scene/$target_clock/spread" "the constraints define no clock $target_clock"
}
dict for {name groups} $trees {
  lassign $groups registers blocks ports
  set main [expr {$name eq $target_clock}]
  if {[llength $registers] > 0} {
    spread "$scene/$name/spread/registers" $registers [expr {$main ? $register_spread : ""}]
  } elseif {$main} {
    result 0 "$scene/$name/spread/registers" "no register or SRAM clock pin in the tree"
  }
  if {[llength $blocks] > 0} {
    if {$main && $block_spread eq ""} {
      result 0 "$scene/$name/spread/blocks" "[llength $blocks] partition clock pins and no target for them"
    } else {
      spread "$scene/$name/spread/blocks" $blocks [expr {$main ? $block_spread : ""}]
    }
  } elseif {$main && $block_spread ne ""} {
    result 0 "$scene/$name/spread/blocks" "a target of $block_spread ns is set and no partition clock pin is in the tree"
  }
  if {[llength $ports] > 0} {
    spread "$scene/$name/spread/ports" $ports ""
  }
}
finish
