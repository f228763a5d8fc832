# Functional ECO on the released top

source flow/lib/common.tcl
source flow/lib/padding.tcl
source flow/lib/reports.tcl
source flow/lib/antennas.tcl
source flow/lib/clocks.tcl
source flow/berm_txa/setup.tcl

set start_db [flow_env FLOW_ECO_START]
set start_scan_report [flow_env FLOW_ECO_START_SCAN]
set plan_file $flow_build/eco_plan.tcl
set fanout_limit 8
set eco_bin_size 10.0

# A new register joins an existing leaf buffer only within this distance of
# it. One joined 43 um away raised that leaf's clock slew to 170 ps at the
# typical corner, over the 150 ps limit.
set eco_leaf_reach 25.0

# New registers without a leaf in reach share a new leaf buffer with the
# waiting registers within this distance of the first of them.
set eco_group_reach 40.0

# A new register joins an existing leaf only where that leaf's clock arrives
# within this much of the clock of the released registers around it.
set eco_arrival_tolerance 0.04

# A new leaf buffer hangs on the parent net whose leaves' clock arrival comes
# nearest the clock of the released registers around the new registers. The
# distance to the nearest leaf of that parent, which is the length of the
# new leaf net, counts in at this many ns per um. The first ECO took the
# parent of the nearest leaf of the right depth: the new leaves then stood a
# median 595 um from their parents' drivers, the new registers were clocked
# up to 0.42 ns late at the slow corner, and the repairs added 296 hold
# buffers.
set eco_parent_ns_per_um 0.0002
set eco_leaf_buffers {}
set eco_bin_fill 0.92
set eco_bin_reach 150
set eco_route_passes 3

# Setup margin of the repairs of the new logic. A margin of 0.15 ns made the
# repair string inverter pairs along the new cones and end 0.2 ns worse.
set eco_functional_setup_margin 0.05

# Margin in percent of the load and slew limits in the repairs of the new
# logic. A repeater that the repair placed for a long net drove 328 fF at
# sign-off against the limit of 300 fF.
set eco_limit_margin 20

# A new leaf buffer never hangs on a parent driven by one of these: on a
# buf_1 parent two new leaves delayed the clock of the skid buffers' own
# registers by about 0.1 ns.
set eco_weak_clock_drivers {sg13g2_buf_1}

# New leaf buffers are at least this strong. A buf_2 copy driving eight new
# registers spread over 120 um gave 170 ps of clock slew at the typical
# corner, over the 150 ps limit.
set eco_leaf_buffer sg13g2_buf_4

# A new leaf buffer stands beside the sibling leaf buffer of its parent net,
# so that the parent's wiring, and the clock of the released registers on
# it, stay nearly as they were; its own leaf net runs to the new registers.
# The first placement at the new registers stretched each parent net by 300
# to 650 um: the sibling leaves' registers were clocked later, and the
# repairs added about 250 hold buffers on paths into them. A leaf net longer
# than this many um gets this stronger buffer, for the clock slew limit.
set eco_long_leaf 150.0
set eco_long_leaf_buffer sg13g2_buf_8
set chain_limit $scan_chain_limit

flow_step "reading the released design"
set ::clock_tree_built 1
flow_read_corners {slow fast}
read_db $start_db
read_sdc $flow_sdc
source $::env(KIT_RC_SCRIPT)
source flow/berm_txa/clock.tcl
set_dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
flow_set_padding
flow_hook route_setup
source $plan_file

set block [flow_block]
set db [ord::get_db]

# Name a net or instance as the database stores names with brackets.
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst {name} {
  set inst [[flow_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[flow_block] findInst [eco_db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc eco_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc eco_sinks {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# Record the start placement, and lock it, so that legalization moves only
# the new cells.
flow_step "locking the start placement"
remove_fillers
set start_status [dict create]
set start_cells 0
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    $inst setPlacementStatus FIRM
  }
  incr start_cells
}
puts "start cells without fill: $start_cells"
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Timing of the released design on the router's estimate, for comparison
estimate_parasitics -placement
flow_report_timing eco_start

# Clock arrival of each leaf net of the released tree at the slow corner, on
# the released top's extraction (flow/berm_txa_eco/leaf_arrivals.tcl). New
# registers are clocked from a branch whose leaves arrive as their
# neighbours' do.
set leaf_arrival [dict create]
set arrivals_in [open [flow_env FLOW_ECO_LEAF_ARRIVALS]]
while {[gets $arrivals_in line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line \t] name sinks arrival
  if {![string is double -strict $arrival]} {
    error "unparsed leaf arrival line: $line"
  }
  dict set leaf_arrival $name $arrival
}
close $arrivals_in
if {[dict size $leaf_arrival] == 0} {
  error "no leaf arrivals read"
}
puts "leaf nets with an arrival: [dict size $leaf_arrival]"

# Leave room on the lower layers as the routing stage does.
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set touched [dict create]
proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# Free the changed register pins from their old cones.
flow_step "rewiring [llength $eco_plan_moves] register pins"
set moved_pins {}
foreach move $eco_plan_moves {
  lassign $move inst_name pin
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  eco_touch [$iterm getNet]
  $iterm disconnect
  lappend moved_pins [list $iterm [lrange $move 2 end]]
}

# New nets and cells from the patched synthesis
flow_step "adding [llength $eco_plan_new_cells] cone cells and [llength $eco_plan_new_flops] registers"
set new_nets [dict create]
foreach name $eco_plan_new_nets {
  dict set new_nets $name [odb::dbNet_create $block $name]
}
set new_insts {}
foreach item [concat $eco_plan_new_cells $eco_plan_new_flops] {
  lassign $item name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master [eco_db_name $name]]
  lappend new_insts $inst
}
set new_flops {}
foreach item $eco_plan_new_flops {
  set inst [eco_find_inst [lindex $item 0]]
  lappend new_flops $inst
  set q_net [odb::dbNet_create $block [eco_db_name [string map {$_DFF_PP0_ "" $_DFFE_PP0P_ ""} [lindex $item 0]]]]
  [$inst findITerm Q] connect $q_net
  dict set new_nets [$q_net getName] $q_net
}

# Resolve a plan reference to a net of the design. A matched net stands
# for every released net of the same function, and the load is put on the
# nearest of them with room once the new cells have places.
proc eco_reference_net {reference iterm} {
  lassign $reference kind first second
  switch -- $kind {
    net {
      return [dict get $::new_nets $first]
    }
    pin {
      set net [[[eco_find_inst $first] findITerm $second] getNet]
      if {$net eq "NULL"} {
        error "no net on $first/$second"
      }
      return $net
    }
    match {
      set candidates {}
      foreach name [lrange $reference 1 end] {
        set net [[flow_block] findNet $name]
        if {$net eq "NULL"} {
          set net [[flow_block] findNet [eco_db_name $name]]
        }
        if {$net eq "NULL"} {
          error "no net $name"
        }
        lappend candidates $net
      }
      lappend ::match_loads [list $iterm $candidates]
      return [lindex $candidates 0]
    }
  }
  error "unknown reference $reference"
}
set match_loads {}

# Connect the new cells, then the freed register pins.
foreach item [concat $eco_plan_new_cells $eco_plan_new_flops] {
  lassign $item name master_name connections
  set inst [eco_find_inst $name]
  foreach connection $connections {
    set pin [lindex $connection 0]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin on $name"
    }
    set net [eco_reference_net [lrange $connection 1 end] $iterm]
    $iterm connect $net
    eco_touch $net
  }
}
foreach item $moved_pins {
  lassign $item iterm reference
  set net [eco_reference_net $reference $iterm]
  $iterm connect $net
  eco_touch $net
}
puts "loads on matched released nets: [llength $match_loads]"

# Place each new cell at the mean of the pins that it connects to, a few
# rounds over, so that cones settle between their boundary registers.
flow_step "initial placement of the new cells"
set new_set [dict create]
foreach inst $new_insts {
  dict set new_set [$inst getName] 1
}
set matched_iterms [dict create]
foreach item $match_loads {
  dict set matched_iterms [lindex $item 0] 1
}
proc eco_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
# Each round puts every new cell at the median of the pins on its nets, so
# that one far load does not pull a cell away from the rest of its cone.
proc eco_settle {rounds use_matched} {
  upvar #0 positions positions new_insts new_insts matched_iterms matched_iterms
  for {set round 0} {$round < $rounds} {incr round} {
    set next [dict create]
    foreach inst $new_insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {!$use_matched && [dict exists $matched_iterms $iterm]} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $positions [$other_inst getName]]} {
            lassign [dict get $positions [$other_inst getName]] x y
          } elseif {[dict exists $::new_set [$other_inst getName]]} {
            continue
          } else {
            lassign [eco_inst_center $other_inst] x y
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} {
        dict set next [$inst getName] [list [eco_median $xs] [eco_median $ys]]
      } elseif {[dict exists $positions [$inst getName]]} {
        dict set next [$inst getName] [dict get $positions [$inst getName]]
      }
    }
    set positions $next
  }
}
set positions [dict create]
eco_settle 30 0
set known [dict values $positions]
if {[llength $known] == 0} {
  error "no new cell connects to the start design"
}
set mean_x 0
set mean_y 0
foreach position $known {
  incr mean_x [lindex $position 0]
  incr mean_y [lindex $position 1]
}
set mean [list [expr {$mean_x / [llength $known]}] [expr {$mean_y / [llength $known]}]]
set unplaced 0
foreach inst $new_insts {
  if {![dict exists $positions [$inst getName]]} {
    dict set positions [$inst getName] $mean
    incr unplaced
  }
}
puts "new cells without a placed neighbour, put at the mean: $unplaced"

proc eco_point {inst} {
  if {[dict exists $::positions [$inst getName]]} {
    return [dict get $::positions [$inst getName]]
  }
  return [eco_inst_center $inst]
}
proc eco_net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [eco_point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  return {0 0}
}

# Put each matched load on the released net of its function that has room
# and passes nearest, judged by the nearest pin of the net, so that a load
# joins a net that already runs to its area rather than one from far away.
proc eco_net_distance {point net} {
  set best -1
  foreach iterm [$net getITerms] {
    set distance [eco_distance $point [eco_point [$iterm getInst]]]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    set distance [eco_distance $point [list $x $y]]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
flow_step "choosing the matched nets"
set crowded [dict create]
foreach item $match_loads {
  lassign $item iterm candidates
  set point [eco_point [$iterm getInst]]
  $iterm disconnect
  set best ""
  set nearest ""
  foreach candidate $candidates {
    set distance [eco_net_distance $point $candidate]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $candidate
      set nearest_distance $distance
    }
    if {[eco_sinks $candidate] >= $fanout_limit} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set best $nearest
    dict lappend crowded [$best getName] $iterm
  }
  $iterm connect $best
  eco_touch $best
}
eco_settle 10 1

# A net over the fanout limit gets a buffer of its own, which takes the new
# loads and, where needed, the start loads nearest to it.
proc eco_fanout_buffer {net loads} {
  set block [flow_block]
  set total [eco_sinks $net]
  set sum_x 0
  set sum_y 0
  foreach iterm $loads {
    lassign [eco_point [$iterm getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set point [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
  set ranked {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [lsearch -exact $loads $iterm] < 0} {
      lappend ranked [list [eco_distance $point [eco_point [$iterm getInst]]] $iterm]
    }
  }
  set moving $loads
  foreach item [lsort -integer -index 0 $ranked] {
    lappend moving [lindex $item 1]
  }

  # fewest moved loads for which the net and every buffer keep to the limit
  set count [llength $loads]
  while {$total - $count + ($count + $::fanout_limit - 1) / $::fanout_limit > $::fanout_limit} {
    incr count
  }
  set moving [lrange $moving 0 [expr {$count - 1}]]
  set ordered {}
  foreach iterm $moving {
    lappend ordered [list [lindex [eco_point [$iterm getInst]] 0] $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  for {set first 0} {$first < [llength $ordered]} {incr first $::fanout_limit} {
    set group {}
    foreach item [lrange $ordered $first [expr {$first + $::fanout_limit - 1}]] {
      lappend group [lindex $item 1]
    }
    set index [incr ::eco_fanout_buffers]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::eco_fanout_cell] eco_fanout_$index]
    set output [odb::dbNet_create $block eco_fanout_net_$index]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [eco_point [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set place [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    dict set ::positions [$buffer getName] $place
    [$buffer findITerm X] connect $output
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    lappend ::new_insts $buffer
    dict set ::new_set [$buffer getName] 1
    dict set ::new_nets [$output getName] $output
    eco_touch $output
    puts "fanout buffer [$buffer getName] on [$net getName]: [llength $group] loads"
  }
  eco_touch $net
}
set eco_fanout_cell sg13g2_buf_2
set eco_fanout_buffers 0
dict for {name loads} $crowded {
  set net [$block findNet $name]
  if {[eco_sinks $net] > $fanout_limit} {
    eco_fanout_buffer $net $loads
  }
}
puts "fanout buffers: $eco_fanout_buffers"

# Remove the cells of the plan that now drive nothing. A repeater of the
# old cones that a new cell joined stays, with its wire across the
# partitions, so the new cones reuse the old crossings rather than add their
# own on the crowded TopMetal1 tracks.
flow_step "removing the dead cells of [llength $eco_plan_removed] in the plan"
set plan_cells [dict create]
foreach name $eco_plan_removed {
  dict set plan_cells [[eco_find_inst $name] getName] [eco_find_inst $name]
}
proc eco_drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst && [$load getIoType] eq "INPUT" &&
          [[[$load getInst] getMaster] getName] ne $::antenna_cell} {
        return 0
      }
    }
  }
  return 1
}
set removed_names {}
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $plan_cells] {
    if {![dict exists $plan_cells $name]} {
      continue
    }
    set inst [dict get $plan_cells $name]
    if {[[$inst getMaster] getName] eq $antenna_cell || ![eco_drives_nothing $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set diode [$load getInst]
          if {$diode ne $inst} {
            lappend removed_names [$diode getName]
            dict unset plan_cells [$diode getName]
            odb::dbInst_destroy $diode
          }
        }
      }
      eco_touch $net
    }
    lappend removed_names $name
    odb::dbInst_destroy $inst
    dict unset plan_cells $name
    set changed 1
  }
}
set removed [llength $removed_names]
puts "removed $removed cells of the plan, kept [dict size $plan_cells] repeaters that new cells joined"

# Nets that the removal left without any pin go with their wires.
set destroyed_nets 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr destroyed_nets
  }
}
puts "removed $removed cells and $destroyed_nets empty nets"
set out [open $flow_reports/eco.removed_cells.rpt w]
puts $out [join [lsort $removed_names] "\n"]
close $out

# Spread the new cells over bins with free area near their places, since
# the legalizer alone pushed hundreds of them across many rows. Bins count
# the start cells with their padding, the macros with their halos, the
# blockages and the regions of the pass-through stages as used.
flow_step "spreading the new cells over free bins"
set bin [flow_dbu $eco_bin_size]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set bins_x [expr {([$core xMax] - $core_x + $bin - 1) / $bin}]
set bins_y [expr {([$core yMax] - $core_y + $bin - 1) / $bin}]
set site [flow_dbu 0.48]
set padded_masters [dict create]
foreach name [flow_padded_masters] {
  dict set padded_masters $name 1
}
array set used {}
proc eco_add_box {x0 y0 x1 y1} {
  upvar #0 used used bin bin core_x core_x core_y core_y bins_x bins_x bins_y bins_y
  set i0 [expr {max(0, ($x0 - $core_x) / $bin)}]
  set i1 [expr {min($bins_x - 1, ($x1 - 1 - $core_x) / $bin)}]
  set j0 [expr {max(0, ($y0 - $core_y) / $bin)}]
  set j1 [expr {min($bins_y - 1, ($y1 - 1 - $core_y) / $bin)}]
  for {set i $i0} {$i <= $i1} {incr i} {
    set bx0 [expr {$core_x + $i * $bin}]
    set ox [expr {min($x1, $bx0 + $bin) - max($x0, $bx0)}]
    if {$ox <= 0} {
      continue
    }
    for {set j $j0} {$j <= $j1} {incr j} {
      set by0 [expr {$core_y + $j * $bin}]
      set oy [expr {min($y1, $by0 + $bin) - max($y0, $by0)}]
      if {$oy <= 0} {
        continue
      }
      set key $i,$j
      if {![info exists used($key)]} {
        set used($key) 0.0
      }
      set used($key) [expr {$used($key) + double($ox) * $oy}]
    }
  }
}
foreach inst [$block getInsts] {
  if {[dict exists $new_set [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      eco_add_box [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
      continue
    }
  }
  if {[dict exists $padded_masters [[$inst getMaster] getName]]} {
    eco_add_box [expr {[$box xMin] - $site}] [$box yMin] [expr {[$box xMax] + $site}] [$box yMax]
  } else {
    eco_add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  eco_add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    eco_add_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set bin_capacity [expr {$eco_bin_fill * double($bin) * $bin}]
set ordered {}
foreach inst $new_insts {
  set master [$inst getMaster]
  set width [$master getWidth]
  if {[dict exists $padded_masters [$master getName]]} {
    incr width [expr {2 * $site}]
  }
  lappend ordered [list [expr {$width * [$master getHeight]}] $inst]
}
set far 0
set moved_distance 0
set longest_move 0
foreach item [lsort -integer -decreasing -index 0 $ordered] {
  lassign $item area inst
  lassign [dict get $positions [$inst getName]] x y
  set home_i [expr {max(0, min($bins_x - 1, ($x - $core_x) / $bin))}]
  set home_j [expr {max(0, min($bins_y - 1, ($y - $core_y) / $bin))}]
  set found ""
  for {set ring 0} {$ring < $eco_bin_reach && $found eq ""} {incr ring} {
    for {set di -$ring} {$di <= $ring && $found eq ""} {incr di} {
      set rest [expr {$ring - abs($di)}]
      foreach dj [lsort -unique [list $rest [expr {-$rest}]]] {
        set i [expr {$home_i + $di}]
        set j [expr {$home_j + $dj}]
        if {$i < 0 || $j < 0 || $i >= $bins_x || $j >= $bins_y} {
          continue
        }
        set key $i,$j
        set taken [expr {[info exists used($key)] ? $used($key) : 0.0}]
        if {$taken + $area <= $bin_capacity} {
          set found [list $i $j]
          set used($key) [expr {$taken + $area}]
          break
        }
      }
    }
  }
  if {$found eq ""} {
    error "no free bin within $eco_bin_reach bins of [$inst getName] at ([format %.1f [flow_um $x]], [format %.1f [flow_um $y]])"
  }
  lassign $found i j
  if {$i != $home_i || $j != $home_j} {
    set new_x [expr {$core_x + $i * $bin + $bin / 2}]
    set new_y [expr {$core_y + $j * $bin + $bin / 2}]
    set move [expr {abs($new_x - $x) + abs($new_y - $y)}]
    incr moved_distance $move
    set longest_move [expr {max($longest_move, $move)}]
    set x $new_x
    set y $new_y
    incr far
  }
  $inst setLocation $x $y
}
puts "new cells placed away from their own bin: $far of [llength $new_insts],\
  [format %.1f [expr {$far > 0 ? [flow_um $moved_distance] / $far : 0.0}]] um on average,\
  [format %.1f [flow_um $longest_move]] um at most"

# Legalize the new cells around the locked start placement.
flow_step "legalizing the new cells"
detailed_placement
check_placement -verbose

# Join each new register to the nearest leaf buffer of its clock tree that
# has room within reach. Registers with none get a leaf buffer of their own,
# a copy of the nearest leaf's, on the parent net of the nearest leaf whose
# parent has room, so that their latency matches their neighbours'.
flow_step "clock, scan enable and reset of the new registers"
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_*_core_clk [$net getName]]} {
    lappend leaves $net
  }
}
set core_flops {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SCD] eq "NULL" || [dict exists $new_set [$inst getName]]} {
    continue
  }
  set clock_net [$clock getNet]
  if {$clock_net ne "NULL" && [string match clknet_leaf_*_core_clk [$clock_net getName]]} {
    lappend core_flops $inst
  }
}
proc eco_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}
# Depth of a clock net in buffers from its root port. A new register joins
# only a leaf of the depth that the nearest start register has, since a
# shallow leaf clocks it far earlier than its neighbours.
proc eco_clock_depth {net} {
  set depth 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [eco_net_driver $net]
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
    incr depth
  }
  return $depth
}
set leaf_depth [dict create]
foreach leaf $leaves {
  dict set leaf_depth [$leaf getName] [eco_clock_depth $leaf]
}
# Mean clock arrival of the eight released registers nearest a point
proc eco_target_arrival {point} {
  set ranked {}
  foreach flop $::core_flops {
    lappend ranked [list [eco_distance $point [eco_inst_center $flop]] $flop]
  }
  set sum 0.0
  set count 0
  foreach item [lrange [lsort -integer -index 0 $ranked] 0 7] {
    set net [[[lindex $item 1] findITerm CLK] getNet]
    if {[dict exists $::leaf_arrival [$net getName]]} {
      set sum [expr {$sum + [dict get $::leaf_arrival [$net getName]]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no clock arrival near [flow_um [lindex $point 0]] [flow_um [lindex $point 1]]"
  }
  return [expr {$sum / $count}]
}
set reach [flow_dbu $eco_leaf_reach]
set group_reach [flow_dbu $eco_group_reach]
set clock_joins {}
set waiting {}
set wanted_depth [dict create]
foreach inst $new_flops {
  set point [eco_inst_center $inst]
  set nearest_flop ""
  foreach flop $core_flops {
    set distance [eco_distance $point [eco_inst_center $flop]]
    if {$nearest_flop eq "" || $distance < $nearest_flop_distance} {
      set nearest_flop $flop
      set nearest_flop_distance $distance
    }
  }
  set depth [dict get $leaf_depth [[[$nearest_flop findITerm CLK] getNet] getName]]
  set target [eco_target_arrival $point]
  set best ""
  foreach leaf $leaves {
    if {[eco_sinks $leaf] >= $fanout_limit || [dict get $leaf_depth [$leaf getName]] != $depth ||
        ![dict exists $leaf_arrival [$leaf getName]] ||
        abs([dict get $leaf_arrival [$leaf getName]] - $target) > $eco_arrival_tolerance} {
      continue
    }
    set distance [eco_distance $point [eco_net_driver_point $leaf]]
    if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    lappend waiting $inst
    dict set wanted_depth [$inst getName] $depth
    continue
  }
  [$inst findITerm CLK] connect $best
  eco_touch $best
  lappend clock_joins [list [$inst getName] [$best getName] [format %.1f [flow_um $best_distance]]]
}
set leaf_buffers 0
while {[llength $waiting] > 0} {
  set first [lindex $waiting 0]
  set point [eco_inst_center $first]
  set ranked {}
  foreach inst $waiting {
    lappend ranked [list [eco_distance $point [eco_inst_center $inst]] $inst]
  }
  set group_depth [dict get $wanted_depth [$first getName]]
  set group {}
  foreach item [lsort -integer -index 0 $ranked] {
    set candidate [lindex $item 1]
    if {[llength $group] < $fanout_limit && [lindex $item 0] <= $group_reach &&
        [dict get $wanted_depth [$candidate getName]] == $group_depth} {
      lappend group $candidate
    }
  }
  set rest {}
  foreach inst $waiting {
    if {[lsearch -exact $group $inst] < 0} {
      lappend rest $inst
    }
  }
  set waiting $rest
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [eco_inst_center $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
  set target [eco_target_arrival $center]
  # Leaves of each parent net that may take one more leaf
  set parent_leaves [dict create]
  foreach leaf $leaves {
    set driver [eco_net_driver $leaf]
    set parent [[$driver findITerm A] getNet]
    if {[string match clknet_leaf_* [$parent getName]] || [eco_sinks $parent] >= $fanout_limit ||
        [dict get $leaf_depth [$leaf getName]] != $group_depth ||
        [[[eco_net_driver $parent] getMaster] getName] in $eco_weak_clock_drivers} {
      continue
    }
    dict lappend parent_leaves [$parent getName] $leaf
  }
  set ranked {}
  dict for {parent_name parent_leaf_list} $parent_leaves {
    set sum 0.0
    set count 0
    set nearest ""
    foreach leaf $parent_leaf_list {
      if {[dict exists $leaf_arrival [$leaf getName]]} {
        set sum [expr {$sum + [dict get $leaf_arrival [$leaf getName]]}]
        incr count
      }
      set driver [eco_net_driver $leaf]
      set distance [eco_distance $center [eco_inst_center $driver]]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $driver
        set nearest_distance $distance
      }
    }
    if {$count == 0} {
      continue
    }
    set arrival [expr {$sum / $count}]
    set cost [expr {abs($arrival - $target) + $eco_parent_ns_per_um * [flow_um $nearest_distance]}]
    lappend ranked [list $cost $nearest [[$nearest findITerm A] getNet] $arrival $nearest_distance]
  }
  if {[llength $ranked] == 0} {
    error "no parent clock net has room for a new leaf buffer"
  }
  lassign [lindex [lsort -real -index 0 $ranked] 0] cost model parent parent_arrival distance
  incr leaf_buffers
  set leaf_master [$model getMaster]
  if {[[$model getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    set leaf_master [$db findMaster $eco_leaf_buffer]
  }
  if {[flow_um $distance] > $eco_long_leaf &&
      [[$model getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    set leaf_master [$db findMaster $eco_long_leaf_buffer]
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_leaf_eco${leaf_buffers}_core_clk]
  set leaf_net [odb::dbNet_create $block clknet_leaf_eco${leaf_buffers}_core_clk]
  $leaf_net setSigType CLOCK
  $buffer setLocation {*}[eco_inst_center $model]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $leaf_net
  eco_touch $parent
  eco_touch $leaf_net
  lappend new_insts $buffer
  lappend eco_leaf_buffers $buffer
  dict set new_set [$buffer getName] 1
  dict set new_nets [$leaf_net getName] $leaf_net
  foreach inst $group {
    [$inst findITerm CLK] connect $leaf_net
    lappend clock_joins [list [$inst getName] [$leaf_net getName] \
      [format %.1f [flow_um [eco_distance $center [eco_inst_center $inst]]]]]
  }
  puts [format "leaf buffer %s (%s) on %s, beside %s %.1f um away: %d registers, clock arrival %.3f ns\
    at the parent's leaves against %.3f ns around them" [$buffer getName] [$leaf_master getName] [$parent getName] \
    [$model getName] [flow_um $distance] [llength $group] $parent_arrival $target]
}
flow_report eco.clock_joins.rpt [concat [list "register leaf_net distance_um"] $clock_joins]

# scan enable, from the nearest start flop whose net has room
foreach inst $new_flops {
  set point [eco_inst_center $inst]
  set best ""
  foreach flop $core_flops {
    set net [[$flop findITerm SCE] getNet]
    if {[eco_sinks $net] >= $fanout_limit} {
      continue
    }
    set distance [eco_distance $point [eco_inst_center $flop]]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no scan enable net has room for [$inst getName]"
  }
  [$inst findITerm SCE] connect $best
  eco_touch $best
}
if {[llength $eco_leaf_buffers] > 0} {
  flow_step "legalizing [llength $eco_leaf_buffers] new leaf buffers"
  detailed_placement
  check_placement -verbose
}

# Stitch the new registers into the scan chains: each group of new flops
# goes in front of the nearest start flop whose chain has room, in an order
# that walks from flop to nearest flop.
flow_step "stitching the new registers into the scan chains"
proc eco_chain_of {inst} {
  set seen {}
  set current $inst
  for {set step 0} {$step < 2000} {incr step} {
    set net [[$current findITerm Q] getNet]
    set next ""
    set pending [list $net]
    while {[llength $pending] > 0 && $next eq ""} {
      set node [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach bterm [$node getBTerms] {
        if {[regexp {^scan_out\\?\[([0-9]+)} [$bterm getName] -> chain]} {
          return $chain
        }
      }
      foreach iterm [$node getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          set next $load
          break
        }
        if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$load getMaster] getName]]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend pending [$out getNet]
            }
          }
        }
      }
    }
    if {$next eq ""} {
      error "the scan path from [$inst getName] ends before a scan output"
    }
    set current $next
  }
  error "no scan output within 2000 flops of [$inst getName]"
}

# chain lengths of the start design
set chain_flops [dict create]
set chain_lines {}
set report_in [open $start_scan_report]
while {[gets $report_in line] >= 0} {
  lappend chain_lines $line
  if {[regexp {^([0-9]+)\s+(\S+)\s+([0-9]+)\s} $line -> chain domain flops]} {
    dict set chain_flops $chain $flops
  }
}
close $report_in

# group the new flops by their module, a group a chain
set groups [dict create]
foreach inst $new_flops {
  regsub {\.[^.]*$} [$inst getName] "" module
  dict lappend groups $module $inst
}
set stitched {}
set used_chains {}
dict for {module flops} $groups {
  set center_x 0
  set center_y 0
  foreach inst $flops {
    lassign [eco_inst_center $inst] x y
    incr center_x $x
    incr center_y $y
  }
  set center [list [expr {$center_x / [llength $flops]}] [expr {$center_y / [llength $flops]}]]
  set ranked {}
  foreach flop $core_flops {
    lappend ranked [list [eco_distance $center [eco_inst_center $flop]] $flop]
  }
  set target ""
  foreach item [lsort -integer -index 0 $ranked] {
    set flop [lindex $item 1]
    set chain [eco_chain_of $flop]
    if {$chain in $used_chains} {
      continue
    }
    if {[dict get $chain_flops $chain] + [llength $flops] <= $chain_limit} {
      set target $flop
      break
    }
  }
  if {$target eq ""} {
    error "no scan chain has room for the [llength $flops] new flops of $module"
  }
  lappend used_chains $chain
  dict incr chain_flops $chain [llength $flops]

  # order: from the target flop back through the nearest unvisited flop
  set order {}
  set left $flops
  set point [eco_inst_center $target]
  while {[llength $left] > 0} {
    set best_index 0
    set best_distance -1
    set index 0
    foreach inst $left {
      set distance [eco_distance $point [eco_inst_center $inst]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_index $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    set order [linsert $order 0 $inst]
    set point [eco_inst_center $inst]
  }

  # splice: old scan input of the target -> first new flop -> ... -> target
  set target_scan [$target findITerm SCD]
  set scan_net [$target_scan getNet]
  eco_touch $scan_net
  $target_scan disconnect
  foreach inst $order {
    [$inst findITerm SCD] connect $scan_net
    set scan_net [[$inst findITerm Q] getNet]
    eco_touch $scan_net
  }
  $target_scan connect $scan_net
  lappend stitched [list $chain [llength $order] [$target getName] [[lindex $order 0] getName]]
}

# scan report of the ECO'd design
set out [open $flow_reports/scan_chains.rpt w]
foreach line $chain_lines {
  if {[regexp {^([0-9]+)(\s+\S+\s+)([0-9]+)(\s.*)$} $line -> chain middle flops rest]} {
    set line [format "%s%s%*d%s" $chain $middle [string length $flops] [dict get $chain_flops $chain] $rest]
  }
  puts $out $line
}
close $out
set lines {}
foreach item $stitched {
  lassign $item chain count target first
  lappend lines "chain $chain: $count new flops from $first, in front of $target"
}
flow_report eco.scan.rpt $lines
foreach item $stitched {
  puts "chain [lindex $item 0]: [lindex $item 1] new flops in front of [lindex $item 2]"
}

# Size and buffer the new logic, which synthesis left unbuffered, for the
# limits and for setup and hold, then legalize what the repair added.
flow_step "repairing the new logic"
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -placement
repair_design -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_functional_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repaired {}
set new_insts {}
set new_set [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend new_insts $inst
    dict set new_set [$inst getName] 1
  }
}
set new_flops [lmap inst $new_flops {expr {[dict exists $new_set [$inst getName]] ? $inst : [error "new register removed by the repair"]}}]
puts "new cells after the repair: [llength $new_insts]"
flow_report_timing eco_placed

# Put the start placement's own status back.
foreach inst $new_insts {
  dict set start_status [$inst getName] PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}

# Count what the ECO touched.
set touched_names [lsort [dict keys $touched]]
set counts [list "cells removed $removed" "cells added [llength $new_insts]" \
  "nets removed $destroyed_nets" "nets added [dict size $new_nets]" "nets touched [llength $touched_names]" \
  "loads on matched released nets [llength $match_loads]" "fanout buffers $eco_fanout_buffers" \
  "leaf buffers [llength $eco_leaf_buffers]"]
flow_report eco.counts.rpt $counts
set out [open $flow_reports/eco.new_cells.rpt w]
foreach inst [lsort -command flow_compare_names $new_insts] {
  puts $out "[$inst getName] [[$inst getMaster] getName]"
}
close $out
set out [open $flow_reports/eco.touched_nets.rpt w]
puts $out [join $touched_names "\n"]
close $out
foreach line $counts {
  puts $line
}

# Route the touched nets again: their old wires go, and the incremental
# global route and the detailed router take the rest.
flow_step "routing the touched nets"
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
flow_report_timing eco_global

# Repair again on the global routes, where the new wires first have lengths,
# with the start cells locked and untouched as before. Limits are repaired
# here too, since a repeater placed for a long net came out over its load
# limit once routed.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
flow_step "repair on the global routes: setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns"
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![dict exists $new_set [$inst getName]]} {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      $inst setPlacementStatus FIRM
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
# The released nets that the ECO did not touch are held too. With them free,
# the hold repair on the router's estimate buffered 142 endpoints of released
# logic (the error path, the result read-out, the receive buffer's SRAM
# inputs) with 159 buffers, where the released top met hold at sign-off with
# +0.085 ns. What still fails on the extracted wires is left to the closure
# stage (flow/berm_txa_eco/closure.tcl).
set held_clock_nets {}
set held_start_nets 0
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" ||
      ([dict exists $start_nets [$net getName]] && ![dict exists $touched [$net getName]])} {
    $net setDoNotTouch 1
    lappend held_clock_nets $net
    if {[$net getSigType] ne "CLOCK"} {
      incr held_start_nets
    }
  }
}
puts "held in the repair: [llength $held] start cells, [llength $held_clock_nets] nets of which $held_start_nets\
  untouched released signal nets"
global_route -start_incremental
repair_design -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_functional_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_clock_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name] && ![dict exists $new_set $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
estimate_parasitics -global_routing
flow_report_timing eco_global_repaired
write_db $flow_build/eco_global.odb

detailed_route -output_drc $flow_reports/eco.drc.rpt -verbose 1
flow_antenna_rounds $antenna_cell $antenna_buffer $antenna_margin $antenna_rounds $flow_reports/eco.drc.rpt \
  $flow_reports/eco.antennas_routed.rpt

# Route again where the router's checker still finds violations. They were
# TopMetal1 shorts at the partition edges beside the channel, where the nets
# between the register file and capture come down from over the partitions.
proc eco_drc_count {report} {
  set in [open $report]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}
# Each pass takes the wires of the nets in a violation off and routes them
# again from the global route below TopMetal1, so that a crossing that finds
# no free TopMetal1 track over the partitions goes through a channel.
proc eco_drc_nets {report} {
  set in [open $report]
  set names [lsort -unique [regexp -all -inline {net:\S+} [read $in]]]
  close $in
  set nets {}
  foreach name $names {
    set net [[flow_block] findNet [string range $name 4 end]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}
for {set pass 1} {$pass <= $eco_route_passes && [eco_drc_count $flow_reports/eco.drc.rpt] > 0} {incr pass} {
  set nets [eco_drc_nets $flow_reports/eco.drc.rpt]
  flow_step "routing again, pass $pass: [eco_drc_count $flow_reports/eco.drc.rpt] violations on [llength $nets] nets"
  global_route -start_incremental
  set ::eco_reroute_nets {}
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getSigType] ne "CLOCK"} {
      lappend ::eco_reroute_nets [$net getName]
    }
  }
  flow_hook eco/reroute
  global_route -end_incremental
  detailed_route -output_drc $flow_reports/eco.drc.rpt -verbose 1
}
puts "router violations after the ECO: [eco_drc_count $flow_reports/eco.drc.rpt]"

# Stop on clock trunk wiring below Metal4, as the released stages do.
if {[catch {flow_check_clock_layers [flow_clock_trunk_nets] Metal4 $clock_pin_access \
  $flow_reports/final.clock_layers.rpt} message]} {
  write_db $flow_build/final_clock_layers_failed.odb
  error $message
}

flow_step "fill"
filler_placement $fill_cells
global_connect
check_placement -verbose

flow_step "reports of the routed ECO"
estimate_parasitics -global_routing
flow_report_placement route
flow_report_timing route
flow_report_clocks route
check_antennas -report_file $flow_reports/route.antennas.rpt
flow_write_stage route
