# Flow library: settings and procedures of every stage

# Read one setting from the environment, or take the default.
proc flow_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_level [flow_env FLOW_LEVEL]
set flow_build [flow_env FLOW_BUILD build/$flow_level]
set flow_reports $flow_build/reports
set flow_sdc [flow_env FLOW_SDC constraints/$flow_level.func.sdc]
file mkdir $flow_reports

# Print a progress line that stands out in the log.
proc flow_step {text} {
  puts "\n== $::flow_level: $text"
}

# Source a hook of the tool binding, where one exists for this point.
proc flow_hook {point} {
  set hook [file join [flow_env FLOW_HOOKS] $point.tcl]
  if {[flow_env FLOW_HOOKS] ne "" && [file exists $hook]} {
    flow_step "hook $point"
    uplevel #0 [list source $hook]
  }
}

# Read the technology, cell and macro abstracts of this level.
proc flow_read_lefs {} {
  read_lef $::env(KIT_TECH_LEF)
  read_lef $::env(KIT_CELL_LEF)
  foreach lef [concat [flow_env FLOW_MACRO_LEFS] [flow_env FLOW_LAYOUT_LEFS]] {
    read_lef $lef
  }
}

# Read the slow-corner timing views of this level.
proc flow_read_liberty {} {
  read_liberty $::env(KIT_CELL_LIB)
  foreach lib [concat [flow_env FLOW_MACRO_LIBS] [flow_env FLOW_LAYOUT_LIBS]] {
    read_liberty $lib
  }
}

# Wire and via RC for estimates and extraction: the platform's script, then
# each cut layer's resistance in the database as the technology LEF gives
# it, for extraction. The script leaves vias at a tenth of the LEF's values
# or less, while sign-off extracts with the LEF's. A long net of the top
# read 1.1 kohm against sign-off's 2.6 kohm, and met setup by 0.15 ns where
# sign-off missed it by 0.08 ns.
proc flow_read_rc {} {
  source $::env(KIT_RC_SCRIPT)
  set lef [open $::env(KIT_TECH_LEF)]
  set layer ""
  set cut 0
  set found 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr found
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $lef
  if {$found == 0} {
    error "no cut layer resistance found in $::env(KIT_TECH_LEF)"
  }
}

# Open the database that the previous stage saved.
proc flow_read_stage {stage} {
  read_db $::flow_build/$stage.odb
  flow_read_liberty
  read_sdc $::flow_sdc
  flow_read_rc
}

# Read the timing views of several corners, each from its own list in the
# environment (FLOW_LIBS_SLOW, FLOW_LIBS_FAST, FLOW_LIBS_TYPICAL).
proc flow_read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set libs [flow_env FLOW_LIBS_[string toupper $corner]]
    if {$libs eq ""} {
      error "no timing views given for the $corner corner"
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

# Open a saved stage for timing at the given corners. Behind the clock tree
# the constraints are read with clock_tree_built set, so that clocks are
# propagated and port delays follow the tree.
proc flow_open_stage {stage corners tree_built} {
  set ::clock_tree_built $tree_built
  flow_read_corners $corners
  read_db $::flow_build/$stage.odb
  read_sdc $::flow_sdc
  flow_read_rc
}

# Time a further mode beside the functional one, at the given corners, each
# on its SPEF. Naming the first mode drops its constraints, so they are read
# again. The new mode's scenes must exist before its constraints are read,
# because they place the port delays at the mean clock arrival of its
# registers.
proc flow_add_mode {mode sdc corners spefs} {
  set_mode func
  read_sdc $::flow_sdc
  set_mode $mode
  foreach corner $corners spef $spefs {
    read_spef -name ${mode}_$corner $spef
    define_scene ${mode}_$corner -mode $mode -liberty [flow_env FLOW_LIBS_[string toupper $corner]] \
      -spef ${mode}_$corner
  }
  read_sdc $sdc
  set_mode func
  puts "timed modes: [lmap item [get_modes *] {get_name $item}], scenes [lmap item [get_scenes *] {get_name $item}]"
}

# Save the database, and a DEF of it for the open tools and sign-off.
proc flow_write_stage {stage} {
  flow_step "writing $stage"
  write_db $::flow_build/$stage.odb
  write_def $::flow_build/$stage.def
  write_verilog $::flow_build/$stage.v
}

# Return the block of the loaded design.
proc flow_block {} {
  return [ord::get_db_block]
}

# Return the macro instances (SRAMs and hardened partitions), sorted by name.
proc flow_macro_insts {} {
  set insts {}
  foreach inst [[flow_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  return [lsort -command flow_compare_names $insts]
}

proc flow_compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Convert microns to database units and back.
proc flow_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc flow_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Return the full names of a list of timing objects.
proc flow_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

# Return the number of violations in a detailed router's report.
proc flow_route_violations {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Route again while the router's report still holds violations, up to the
# given number of calls. Each call goes on from the wires of the last one
# and can open knots that it left. Where the violations left are shorts on
# the top signal layer, a call first takes one net of each pair off that
# layer (flow_mend_top_layer_shorts).
proc flow_route_again {report tries} {
  set count [flow_route_violations $report]
  for {set try 1} {$count > 0 && $try <= $tries} {incr try} {
    if {[flow_mend_top_layer_shorts $report]} {
      flow_step "$count router violations left, shorts on $::top_signal_layer mended ($try of $tries)"
    } else {
      flow_step "$count router violations left, routing again ($try of $tries)"
      detailed_route {*}[flow_route_limit] -output_drc $report -verbose 1
    }
    set count [flow_route_violations $report]
  }
  return $count
}

# Arguments of every detailed route: an iteration limit, where a level sets
# one.
proc flow_route_limit {} {
  if {[info exists ::route_end_iterations]} {
    return [list -droute_end_iter $::route_end_iterations]
  }
  return {}
}

# Pairs of nets shorted on one layer in a detailed router's report, as a
# flat list {net net net net ...}.
proc flow_route_shorts {report layer} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pairs {}
  foreach entry [regexp -all -inline {violation type: Short\s+srcs:[^\n]*\n\s*bbox = [^\n]*} $text] {
    if {![regexp {on Layer (\S+)} $entry -> on_layer] || $on_layer ne $layer} {
      continue
    }
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $entry] {
      lappend nets $name
    }
    if {[llength $nets] == 2} {
      lappend pairs {*}$nets
    }
  }
  return $pairs
}

# Worst setup slack at the pins of a net, or a large number where it has
# no timed pin.
proc flow_net_slack {net} {
  set worst 1e9
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne ""} {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Shorts on the top signal layer over the partitions are knots that the
# router's own rounds do not open: both nets drop to the layer below at the
# same track beside a partition's edge, and the long wire over the block is
# outside every window that the router works on. Of each shorted pair, the
# net with more setup slack is held below the top signal layer (the layer
# range of each hold comes from the tool binding's hook hold_nets_below_top),
# its wire is taken out, and global and detailed routing lay it again.
# Returns 1 if it rerouted.
proc flow_mend_top_layer_shorts {report} {
  set block [flow_block]
  set pairs [flow_route_shorts $report $::top_signal_layer]
  set held {}
  foreach {name_a name_b} $pairs {
    set net_a [$block findNet $name_a]
    set net_b [$block findNet $name_b]
    if {$net_a eq "NULL" || $net_b eq "NULL"} {
      puts "short between $name_a and $name_b: a net is not in the design, left to the router"
      continue
    }
    set slack_a [flow_net_slack $net_a]
    set slack_b [flow_net_slack $net_b]
    set name [expr {$slack_a >= $slack_b ? $name_a : $name_b}]
    puts [format "short on %s between %s (%.3f ns) and %s (%.3f ns): %s is held below it" \
      $::top_signal_layer $name_a $slack_a $name_b $slack_b $name]
    if {[lsearch -exact $held $name] < 0} {
      lappend held $name
    }
  }
  if {$held eq {}} {
    return 0
  }
  global_route -start_incremental
  set ::held_nets $held
  flow_hook hold_nets_below_top
  foreach name $held {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}[flow_route_limit] -output_drc $report -verbose 1
  return 1
}
