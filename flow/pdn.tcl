# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Draw rails on M1 and M2 and straps on M9, which are the block's supply
# pins. M8 takes no straps. Being parallel to the rails, an M8 strap covers
# rails of the other net along their whole length and cuts them off from
# M9, and pdngen then stops on the channels that it cannot repair (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -offset [expr {$::env(PDN_M9_PITCH) / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
# Keep stacks to one column of cuts, so that the M3 to M7 tracks beside them stay free
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# Stack vias from the M9 straps down to the macros' M4 stripes. Their cuts
# stand 0.114 um apart, since the default arrays break the spacing of the V6
# and V8 cuts.
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 2 -cut_pitch 0.114

# Build and check the grid
pdngen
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
