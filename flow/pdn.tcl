# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the row height and the first ground rail, at the bottom of the core
# if the first row is R0
set row_height [[find_site $::env(PLACE_SITE)] getHeight]
set first_row [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 0]
set ground_row [expr {[$first_row getOrient] eq "R0" ? 0 : 1}]

# Draw rails on M1 and M2 and straps on M9, which are the block's supply pins.
# The M9 straps stay under 0.5 um wide, where the spacing rule asks 0.12 um
# rather than 0.5 or 1 um, so that M9 is covered densest.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -offset [expr {$::env(PDN_M9_PITCH) / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Keep stacks to one column of cuts, so that the M3 to M7 tracks beside them stay free
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# Draw an M8 strap over every rail, on the rail's own net. M8 runs parallel
# to the rails, so a strap may not reach the rails beside it, whose stacks
# pass up to M9. The straps form a grid of their own, built after the
# rails' stacks, because in the core grid pdngen takes an M8 strap as an
# obstruction to the stack of the rail under it (PDN-0179). They end at the
# core, since pdngen makes pins of straps that reach the die edge, and stop
# at the macro halos.
define_pdn_grid -name m8_straps -voltage_domains CORE
add_pdn_stripe -grid m8_straps -layer M8 -width $::env(PDN_M8_WIDTH) -pitch [um [expr {2 * $row_height}]] \
  -offset [um [expr {$ground_row * $row_height}]] -spacing [expr {[um $row_height] - $::env(PDN_M8_WIDTH)}]
add_pdn_connect -grid m8_straps -layers {M8 M9} -cut_pitch 0.114

# Stack vias from every M9 strap down to the macros' M4 supply stripes.
# Cuts stand 0.114 um apart, since the default arrays break the spacing of
# the V6 and V8 cuts.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns $::env(PDN_MACRO_STACK_COLUMNS) -cut_pitch 0.114

# Build the grid
pdngen

# Remove the rails' single V8 cuts under the M8 straps. Where a strap
# crosses an M9 strap of its net, right over its own rail, the rail's stack
# and the strap's array put V8 cuts in the same place, closer than the cut
# spacing. The strap's array stays and takes over the rail's stack at M8.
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

# Extend an M8 strap over the via pad that sticks out of its end, where an
# M9 strap of its net straddles the end. pdngen draws the pad a few nm past
# the strap, which leaves a step below the minimum along the strap's end.
# Only levels that set PDN_M8_STRAP_ENDS = extend do this.
if {[info exists ::env(PDN_M8_STRAP_ENDS)] && $::env(PDN_M8_STRAP_ENDS) eq "extend"} {
  set m8_layer [[ord::get_db_tech] findLayer M8]
  set extended_ends 0
  foreach net_name {VDD VSS} {
    set straps {}
    set pads {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M8"} {
          continue
        }
        if {[$shape getDY] == $strap_width && [$shape getWireShapeType] eq "STRIPE"} {
          lappend straps $shape
        } elseif {[$shape getWireShapeType] eq "DRCFILL"} {
          lappend pads $shape
        }
      }
    }
    set end_swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    foreach strap $straps {
      foreach pad $pads {
        if {[$pad yMin] < [$strap yMin] || [$pad yMax] > [$strap yMax]} {
          continue
        }
        if {[$pad xMin] < [$strap xMin] && [$pad xMax] > [$strap xMin]} {
          odb::dbSBox_create $end_swire $m8_layer [$pad xMin] [$strap yMin] [$strap xMin] [$strap yMax] STRIPE
          incr extended_ends
        } elseif {[$pad xMax] > [$strap xMax] && [$pad xMin] < [$strap xMax]} {
          odb::dbSBox_create $end_swire $m8_layer [$strap xMax] [$strap yMin] [$pad xMax] [$strap yMax] STRIPE
          incr extended_ends
        }
      }
    }
  }
  puts "Power grid: $extended_ends M8 strap ends extended over via pads"
}

# Draw an M8 strap over each of the macros' M4 supply stripes, on its net.
# pdngen stacks no vias through M8 shapes of its own grid, so the straps are
# drawn here, after it. Each one covers the M8 pads of the stacks on its
# stripe and joins the M9 straps through them. The straps stop short of the
# macro edges, so that those of abutting macros, whose stripes need not line
# up, keep their spacing.
set m8 [[ord::get_db_tech] findLayer M8]
set strap_half [expr {[dbu $::env(PDN_MACRO_M8_WIDTH)] / 2}]
set edge_gap [dbu 0.3]
set macro_straps 0
foreach net_name {VDD VSS} {
  # Find the M8 pads of the net's stacks, which a strap must cover where it
  # meets them near a macro edge, or leave a notch too small for the rules.
  # Only levels that set PDN_MACRO_STRAP_PADS = cover do this. A0's grid,
  # which B0 and C0 keep, is drawn without it and has no such notch.
  set pads {}
  set cover_pads [expr {[info exists ::env(PDN_MACRO_STRAP_PADS)] && $::env(PDN_MACRO_STRAP_PADS) eq "cover"}]
  foreach old_swire [expr {$cover_pads ? [[$block findNet $net_name] getSWires] : {}}] {
    foreach shape [$old_swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M8"} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ne "M8"} {
        continue
      }
      lappend pads [list [$shape xMin] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    }
  }
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set transform [$inst getTransform]
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach geom [$mpin getGeometry] {
        if {[[$geom getTechLayer] getName] ne "M4"} {
          continue
        }
        set rect [$geom getBox]
        $transform apply $rect
        set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set x1 [expr {[$box xMin] + $edge_gap}]
        set x2 [expr {[$box xMax] - $edge_gap}]
        foreach pad $pads {
          lassign $pad pad_x1 pad_x2 pad_y
          if {abs($pad_y - $y) <= $strap_half && $pad_x2 > [$box xMin] && $pad_x1 < [$box xMax]} {
            set x1 [expr {min($x1, $pad_x1)}]
            set x2 [expr {max($x2, $pad_x2)}]
          }
        }
        odb::dbSBox_create $swire $m8 $x1 [expr {$y - $strap_half}] $x2 [expr {$y + $strap_half}] STRIPE
        incr macro_straps
      }
    }
  }
}
puts "Power grid: $macro_straps M8 straps over the macros"

# Check the grid
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}

# Count each macro's stacks, which must be at least one of each net
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set counts {}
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
    lappend counts $stacks
  }
  puts [format "Power grid: %s has %d VDD and %d VSS stacks" [$inst getName] {*}$counts]
}
