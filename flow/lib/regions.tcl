# Flow library: fences

# Fence the given cells into one box. The cells must stay inside; others may
# use the room that they leave.
proc flow_fence {name box insts} {
  set block [flow_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {flow_dbu $value}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "fence %-40s %5d cells in %s" $name [llength $insts] $box]
}

# Return the cells whose names match one of the patterns.
proc flow_insts_matching {patterns} {
  set insts {}
  foreach inst [[flow_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend insts $inst
        break
      }
    }
  }
  return $insts
}
