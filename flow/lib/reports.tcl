# Flow library: reports

# Write the lines to a report file and to the log.
proc flow_report {name lines} {
  set out [open $::flow_reports/$name w]
  foreach line $lines {
    puts $out $line
    puts $line
  }
  close $out
}

# Utilization as the plan defines it: standard-cell area over the core area
# left once macros and their halos are out, which is the area of the rows
# outside the instance halos. Halos of neighbouring blocks must not overlap.
proc flow_utilization {} {
  set block [flow_block]
  set keepouts {}
  foreach inst [flow_macro_insts] {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[flow_um [$box dx]] * [flow_um [$box dy]]}]
    foreach keepout $keepouts {
      lassign $keepout x0 y0 x1 y1
      set dx [expr {min($x1, [$box xMax]) - max($x0, [$box xMin])}]
      set dy [expr {min($y1, [$box yMax]) - max($y0, [$box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - [flow_um $dx] * [flow_um $dy]}]
      }
    }
    set row_area [expr {$row_area + $area}]
  }
  set cell_area 0.0
  set cells 0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[flow_um [$core dx]] * [flow_um [$core dy]]}]
  return [dict create cells $cells cell_area $cell_area row_area $row_area \
    macro_area $macro_area core_area $core_area \
    utilization [expr {100.0 * $cell_area / $row_area}]]
}

proc flow_utilization_lines {} {
  set figures [flow_utilization]
  set lines {}
  lappend lines [format "standard cells       %10d" [dict get $figures cells]]
  lappend lines [format "cell area            %12.1f um2" [dict get $figures cell_area]]
  lappend lines [format "macro area           %12.1f um2" [dict get $figures macro_area]]
  lappend lines [format "core area            %12.1f um2" [dict get $figures core_area]]
  lappend lines [format "row area             %12.1f um2 (core less macros and halos)" [dict get $figures row_area]]
  lappend lines [format "utilization          %12.1f %%" [dict get $figures utilization]]
  return $lines
}

# Floorplan: outline, macros, pin sides and the starting utilization.
proc flow_report_floorplan {stage} {
  set block [flow_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set lines {}
  lappend lines [format "die   %.2f x %.2f um" [flow_um [$die dx]] [flow_um [$die dy]]]
  lappend lines [format "core  %.2f %.2f %.2f %.2f um" [flow_um [$core xMin]] [flow_um [$core yMin]] \
    [flow_um [$core xMax]] [flow_um [$core yMax]]]
  lappend lines "rows  [llength [$block getRows]]"
  lappend lines ""
  lappend lines "macros:"
  foreach inst [flow_macro_insts] {
    set box [$inst getBBox]
    lappend lines [format "  %-40s %-32s %-3s %9.2f %9.2f %9.2f %9.2f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] [flow_um [$box xMin]] [flow_um [$box yMin]] \
      [flow_um [$box xMax]] [flow_um [$box yMax]]]
  }
  lappend lines ""
  set sides [dict create north 0 south 0 east 0 west 0 unplaced 0]
  foreach bterm [$block getBTerms] {
    set side unplaced
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      if {[$box yMax] >= [$die yMax]} {
        set side north
      } elseif {[$box yMin] <= [$die yMin]} {
        set side south
      } elseif {[$box xMax] >= [$die xMax]} {
        set side east
      } elseif {[$box xMin] <= [$die xMin]} {
        set side west
      }
    }
    dict incr sides $side
  }
  lappend lines "pins by edge: $sides"
  lappend lines ""
  lappend lines {*}[flow_utilization_lines]
  flow_report $stage.floorplan.rpt $lines
}

# Placement: utilization, timing at the slow corner and design rules.
proc flow_report_placement {stage} {
  flow_report $stage.utilization.rpt [flow_utilization_lines]

  report_design_area > $::flow_reports/$stage.area.rpt
  report_cell_usage > $::flow_reports/$stage.cells.rpt

  set timing $::flow_reports/$stage.timing.rpt
  report_worst_slack -max -digits 3 > $timing
  report_tns -digits 3 >> $timing
  foreach clock [all_clocks] {
    set endpoints [all_registers -clock [get_name $clock] -edge_triggered -data_pins]
    if {[llength $endpoints] > 0} {
      report_checks -path_delay max -to $endpoints -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 >> $timing
    }
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $timing
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $timing
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::flow_reports/$stage.drv.rpt
  puts "worst setup slack: [format %.3f [sta::worst_slack -max]] ns"
  puts "total negative setup slack: [format %.3f [sta::total_negative_slack -max]] ns"
}

# Timing at both corners: setup at the slow corner, hold at the fast one.
proc flow_report_timing {stage} {
  set timing $::flow_reports/$stage.corners.rpt
  set out [open $timing w]
  puts $out "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
  puts $out "total negative setup slack [format %.3f [sta::total_negative_slack -max]] ns"
  puts $out "worst hold slack [format %.3f [sta::worst_slack -min]] ns"
  puts $out "total negative hold slack [format %.3f [sta::total_negative_slack -min]] ns"
  close $out
  report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $timing
  report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $timing
  report_checks -path_delay min -corner fast -group_path_count 10 -format end >> $timing
  report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $timing
  puts "$stage: worst setup slack [format %.3f [sta::worst_slack -max]] ns,\
    TNS [format %.3f [sta::total_negative_slack -max]] ns,\
    worst hold slack [format %.3f [sta::worst_slack -min]] ns,\
    hold TNS [format %.3f [sta::total_negative_slack -min]] ns"
}

# Clock trees: latency and skew by clock, and the slowest edge at any
# register or macro clock pin.
proc flow_report_clocks {stage} {
  set file $::flow_reports/$stage.clocks.rpt
  report_clock_latency -digits 3 > $file
  report_clock_skew -digits 3 >> $file
  report_clock_skew -hold -digits 3 >> $file
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -of_objects [all_registers] -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set out [open $file a]
  puts $out "slowest clock pin edge [format %.3f $worst] ns at $worst_pin"
  close $out
  puts "$stage: slowest clock pin edge [format %.3f $worst] ns at $worst_pin"
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
