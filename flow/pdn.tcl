# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails on M1 and M2 and straps on M9, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -offset [expr {$::env(PDN_M9_PITCH) / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Keep stacks to one column of cuts, so that the M3 to M7 tracks beside them stay free
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# Count the M8 pitch in rows, which must be even to keep each strap on its own net
set row_height [[find_site $::env(PLACE_SITE)] getHeight]
set m8_pitch_rows [expr {round([dbu $::env(PDN_M8_PITCH)] / double($row_height))}]
if {$m8_pitch_rows % 2 != 0 || [dbu $::env(PDN_M8_PITCH)] != $m8_pitch_rows * $row_height} {
  error "PDN_M8_PITCH of $::env(PDN_M8_PITCH) um is no even number of rows"
}

# Find the first ground rail, at the bottom of the core if the first row is R0
set first_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 0]
set ground_row [expr {[$first_row getOrient] eq "R0" ? 0 : 1}]

# Draw narrow M8 straps, each centred on a rail of its own net: VSS six rows
# up from a ground rail, VDD an odd number of rows above. They form a grid of
# their own, built after the rails' stacks. In the core grid pdngen takes an
# M8 strap as an obstruction to the M2 to M9 stacks of the rail under it, and
# stops on the channels that it cannot repair (PDN-0179). The width leaves
# the stacks of the other net's rails on either side in the clear. The straps
# end at the core, since pdngen makes pins of straps that reach the die edge.
set m8_half_rows [expr {($m8_pitch_rows / 2) | 1}]
define_pdn_grid -name m8_straps -voltage_domains CORE
add_pdn_stripe -grid m8_straps -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_M8_PITCH) \
  -offset [um [expr {($ground_row + 6) * $row_height}]] \
  -spacing [expr {[um [expr {$m8_half_rows * $row_height}]] - $::env(PDN_M8_WIDTH)}]
add_pdn_connect -grid m8_straps -layers {M8 M9} -cut_pitch 0.114

# Stack vias from the M9 straps down to the macros' M4 stripes. Their cuts
# stand 0.114 um apart, since the default arrays break the spacing of the V6
# and V8 cuts. The M8 straps stop at the macro halos.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

# Build the grid
pdngen

# Remove the rails' single V8 cuts under the M8 straps. Where a strap
# crosses an M9 strap of its net, right over its own rail, the rail's stack
# and the strap's array put V8 cuts in the same place, closer than the cut
# spacing, and at the ends of a strap the two arrays overlap in part. The
# strap's array stays and takes over the rail's stack at M8.
set strap_width [dbu $::env(PDN_M8_WIDTH)]
set removed_cuts 0
foreach net_name {VDD VSS} {
  set strap_vias [dict create]
  set rail_vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] || [$shape getBlockVia] eq "NULL"
          || [[[$shape getBlockVia] getBottomLayer] getName] ne "M8"} {
        continue
      }
      if {[$shape getDY] >= $strap_width} {
        dict lappend strap_vias [$shape yCenter] $shape
      } else {
        lappend rail_vias $shape
      }
    }
  }
  foreach shape $rail_vias {
    if {![dict exists $strap_vias [$shape yCenter]]} {
      continue
    }
    foreach strap_via [dict get $strap_vias [$shape yCenter]] {
      if {[$shape xMin] < [$strap_via xMax] && [$shape xMax] > [$strap_via xMin]} {
        odb::dbSBox_destroy $shape
        incr removed_cuts
        break
      }
    }
  }
}
puts "Power grid: $removed_cuts V8 cuts of rail stacks under M8 straps removed"

# Check the grid
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# Check that every macro has a VDD and a VSS stack
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set stacks 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom ne "M4"} {
          continue
        }
        set via_box [$shape getBox]
        if {[$via_box xMin] >= [$box xMin] && [$via_box xMax] <= [$box xMax]
            && [$via_box yMin] >= [$box yMin] && [$via_box yMax] <= [$box yMax]} {
          incr stacks
        }
      }
    }
    if {$stacks == 0} {
      error "macro [$inst getName] has no $net_name stack from the straps"
    }
  }
}
