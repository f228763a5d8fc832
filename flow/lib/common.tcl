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

# Open the database that the previous stage saved.
proc flow_read_stage {stage} {
  read_db $::flow_build/$stage.odb
  flow_read_liberty
  read_sdc $::flow_sdc
  source $::env(KIT_RC_SCRIPT)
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
  source $::env(KIT_RC_SCRIPT)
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
# and can open knots that it left.
proc flow_route_again {report tries} {
  set count [flow_route_violations $report]
  for {set try 1} {$count > 0 && $try <= $tries} {incr try} {
    flow_step "$count router violations left, routing again ($try of $tries)"
    detailed_route -output_drc $report -verbose 1
    set count [flow_route_violations $report]
  }
  return $count
}
