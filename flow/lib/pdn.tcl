# Flow library: power grid

# TopMetal1 straps are 4.92 um wide, so each covers exactly two tracks
# between two reserved ones. VDD sits in the first of every four reserved
# periods and VSS in the third, which gives each net a pitch of 52.48 um and
# leaves eight free tracks in every 52.48 um.
set tm1_strap_width 4.92
set tm1_strap_pitch 52.48
set tm1_strap_centre 6.56
set tm1_strap_spacing [expr {$tm1_strap_pitch / 2 - $tm1_strap_width}]

# Metal5 straps over the SRAMs cross their upright Metal4 supply pins. The
# VDD pins are split at about a third of the height, so the pitch keeps at
# least one VDD strap on each part.
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 4.0

# Join every supply pin of cells and SRAMs to VDD and VSS.
proc flow_global_connections {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Define the standard-cell grid: Metal1 rails joined straight to TopMetal1
# straps that run over the whole core, macros included. The strap offset is
# taken to the strap's centre line, from the core's edge. The straps reach the
# die edge only where TopMetal1 holds the level's supply pins, because a strap
# that touches the edge becomes a pin.
proc flow_core_grid {pin_layers} {
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name core -voltage_domains CORE -pins $pin_layers -starts_with POWER
  add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
  set core_x [flow_um [[[flow_block] getCoreArea] xMin]]
  set first [expr {$::tm1_strap_centre - $core_x}]
  while {$first < 0} {
    set first [expr {$first + $::tm1_strap_pitch}]
  }
  set extension {}
  if {"TopMetal1" in $pin_layers} {
    set extension -extend_to_boundary
  }
  add_pdn_stripe -grid core -layer TopMetal1 -width $::tm1_strap_width \
    -spacing $::tm1_strap_spacing -pitch $::tm1_strap_pitch -offset $first \
    -starts_with POWER {*}$extension
  add_pdn_connect -grid core -layers {Metal1 TopMetal1}
}

# Define a grid for the SRAMs: Metal5 straps over the macro, joined down to
# its Metal4 pins and up to the TopMetal1 straps.
proc flow_sram_grid {cell_pattern} {
  define_pdn_grid -name sram -macro -cells $cell_pattern -voltage_domains CORE \
    -starts_with POWER -grid_over_boundary
  add_pdn_stripe -grid sram -layer Metal5 -width $::sram_strap_width \
    -pitch $::sram_strap_pitch -offset $::sram_strap_offset -starts_with POWER
  add_pdn_connect -grid sram -layers {Metal4 Metal5}
  add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
}

# TopMetal2 straps of the top run across the die and carry power only. At
# 4 um wide they stay under the 5 um width above which TM2.bR asks for 5 um of
# spacing, so each set keeps the plain 2 um rule.
set tm2_strap_width 4.0
set tm2_strap_pitch 48.0

proc flow_tm2_straps {grid} {
  add_pdn_stripe -grid $grid -layer TopMetal2 -width $::tm2_strap_width \
    -pitch $::tm2_strap_pitch -offset [expr {$::tm2_strap_pitch / 4}] -starts_with POWER \
    -extend_to_boundary
  add_pdn_connect -grid $grid -layers {TopMetal1 TopMetal2}
}

# Join each hardened partition's TopMetal1 supply pins to the TopMetal2
# straps that cross it, with TopVia2 alone.
proc flow_partition_grid {cell_pattern} {
  define_pdn_grid -name partition -macro -cells $cell_pattern -voltage_domains CORE \
    -starts_with POWER -grid_over_boundary
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
}

# Cut the top's own TopMetal1 straps where they cross the given blocks, with
# the TopVia2 cuts on them there. Over a partition only its own straps carry
# the supply, and the tracks between them stay free for top signals.
proc flow_clear_tm1_over {insts} {
  set block [flow_block]
  set tm1 [[ord::get_db_tech] findLayer TopMetal1]
  set boxes {}
  foreach inst $insts {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set cut 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set removed {}
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $tm1} {
          continue
        }
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$wire xMax] <= $x0 || [$wire xMin] >= $x1 || [$wire yMax] <= $y0 || [$wire yMin] >= $y1} {
            continue
          }
          set shape [$wire getWireShapeType]
          if {[$wire yMin] < $y0} {
            odb::dbSBox_create $swire $tm1 [$wire xMin] [$wire yMin] [$wire xMax] $y0 $shape
          }
          if {[$wire yMax] > $y1} {
            odb::dbSBox_create $swire $tm1 [$wire xMin] $y1 [$wire xMax] [$wire yMax] $shape
          }
          lappend removed [list [$wire xMin] [expr {max([$wire yMin], $y0)}] \
            [$wire xMax] [expr {min([$wire yMax], $y1)}]]
          odb::dbSBox_destroy $wire
          incr cut
          break
        }
      }

      # drop the TopVia2 cuts that stood on the removed pieces
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        foreach piece $removed {
          lassign $piece x0 y0 x1 y1
          if {[$wire xMin] >= $x0 && [$wire xMax] <= $x1 && [$wire yMin] >= $y0 && [$wire yMax] <= $y1} {
            odb::dbSBox_destroy $wire
            break
          }
        }
      }
    }
  }
  puts "top TopMetal1 straps cut over blocks: $cut"
}
