# Cell counts of the synthesized levels

source flow/lib/common.tcl

set build [flow_env FLOW_BUILD build]
set partition_copies 4
set planned_total 135000

# link the top with the partition's netlist under its four instances
flow_read_liberty
read_verilog $build/txa_order/synth.v
read_verilog $build/berm_txa/synth.v
link_design berm_txa

# Count leaf cells by kind, leaving buffers and ties out of the logic count
# as the size check of the sign-off does.
proc count_kinds {cells} {
  set counts [dict create cells 0 buffers 0 ties 0 registers 0 clock_gates 0 macros 0]
  foreach cell $cells {
    set lib_cell [get_property $cell liberty_cell]
    if {$lib_cell eq ""} {
      continue
    }
    set name [get_name $lib_cell]
    dict incr counts cells
    if {[get_property $lib_cell is_buffer]} {
      dict incr counts buffers
    } elseif {[string match *tie* $name]} {
      dict incr counts ties
    } elseif {[string match *gcp* $name]} {
      dict incr counts clock_gates
    } elseif {[string match RM_* $name]} {
      dict incr counts macros
    } elseif {[llength [get_lib_pins -quiet -filter "is_register_clock==1" $name/*]] > 0} {
      dict incr counts registers
    }
  }
  dict set counts logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
  return $counts
}

set top_cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    lappend top_cells $cell
  }
}
set partition_cells [get_cells u_order1/*]

set top [count_kinds $top_cells]
set partition [count_kinds $partition_cells]
set total [expr {$partition_copies * [dict get $partition logic] + [dict get $top logic]}]

# write the table
set out [open $build/cell_counts.txt w]
set format "%-12s %8s %8s %8s %8s %10s %12s %8s"
puts $out [format $format level cells buffers ties logic registers clock_gates macros]
foreach {level counts} [list txa_order $partition berm_txa $top] {
  puts $out [format $format $level [dict get $counts cells] [dict get $counts buffers] \
    [dict get $counts ties] [dict get $counts logic] [dict get $counts registers] \
    [dict get $counts clock_gates] [dict get $counts macros]]
}
puts $out ""
puts $out "logic cells, $partition_copies x txa_order + berm_txa: $total (planned $planned_total)"
close $out

set in [open $build/cell_counts.txt]
puts [read $in]
close $in
