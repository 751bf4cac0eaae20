# Hand-off views of the routed block

# Read the routed stage in the mode of the views (func or shift)
set view_stage $::env(VIEW_STAGE)
set flow_stage [expr {$view_stage eq "route" ? "views" : "views_$view_stage"}]
set flow_input_db $::env(RESULTS_DIR)/$view_stage/$::env(DESIGN_NAME).odb
set view_mode $::env(VIEW_MODE)
if {$view_mode ni {func shift}} {
  error "views: no views for mode $view_mode"
}
set ::SIGNOFF_MODE $view_mode
source flow/setup.tcl

# Time behind the built trees, with the routed parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set routed_dir $::env(RESULTS_DIR)/$view_stage
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $routed_dir/$::env(DESIGN_NAME).spef
}

# Name the views of a test mode after the mode
set name $::env(DESIGN_NAME)
set view_name [expr {$view_mode eq "func" ? $name : "${name}_$view_mode"}]
set corner $::env(VIEW_CORNER)

if {$corner ne ""} {
  # Write the timing model of one corner alone. With both corners loaded,
  # the fast model takes the slow corner's clock-to-output.
  if {$::env(CORNERS) ne $corner} {
    error "views: a timing model needs CORNERS = $corner alone"
  }
  write_timing_model -library_name ${view_name}_$corner -cell_name $name $stage_dir/${view_name}_$corner.lib
  puts "views: wrote ${view_name}_$corner.lib"

} elseif {$view_mode ne "func"} {
  write_sdc -no_timestamp $stage_dir/$view_name.sdc
  puts "views: wrote $view_name.sdc"

} else {
  # Find the keep-out at the north-east corner of the die
  set die [$block getDieArea]
  set keepout_size [dbu $::env(KEEPOUT_SIZE)]
  set keepout [list [expr {[$die xMax] - $keepout_size}] [expr {[$die yMax] - $keepout_size}] [$die xMax] [$die yMax]]
  lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
  set keepout_found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
      set keepout_found 1
    }
  }

  # Open the keep-out on every layer up to the highest one that the
  # floorplan obstructs there (M5), the cells' layers included
  set keepout_top 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
      set keepout_top [expr {max($keepout_top, [[$box getTechLayer] getNumber])}]
    }
  }
  if {!$keepout_found || $keepout_top == 0} {
    error "views: no keep-out of $::env(KEEPOUT_SIZE) um with layer obstructions at the north-east corner of the die"
  }
  set open_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getNumber] <= $keepout_top} {
      lappend open_layers [$layer getName]
    }
  }

  # Write lengths in microns as LEF gives them, from the die's lower left
  proc lef_um {value} {
    return [string trimright [string trimright [format %.3f [um $value]] 0] .]
  }
  lassign [list [expr {$keepout_x1 - [$die xMin]}] [expr {$keepout_y1 - [$die yMin]}] \
    [expr {$keepout_x2 - [$die xMin]}] [expr {$keepout_y2 - [$die yMin]}]] lef_x1 lef_y1 lef_x2 lef_y2

  # Write the abstract with each occupied layer obstructed over the die, then
  # cut the keep-out out of the obstructions on the open layers. The kit's
  # technology LEF has no OVERLAP layer, so the outline stays a rectangle.
  set whole_lef $stage_dir/$name.whole.lef
  write_abstract_lef -bloat_occupied_layers $whole_lef
  set source [open $whole_lef]
  set lef [open $stage_dir/$name.cut.lef w]
  set in_obstructions 0
  set open_layer 0
  set cut_shapes 0
  while {[gets $source line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if {$keyword eq "MACRO"} {
      puts $lef "# Keep-out of the chip's process monitor, open on [lindex $open_layers 0] to [lindex $open_layers end]:\
        RECT [lef_um $lef_x1] [lef_um $lef_y1] [lef_um $lef_x2] [lef_um $lef_y2]"
    } elseif {$keyword eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $keyword eq "END"} {
      set in_obstructions 0
    } elseif {$in_obstructions && $keyword eq "LAYER"} {
      set open_layer [expr {[lindex $words 1] in $open_layers}]
    } elseif {$in_obstructions && $open_layer} {
      if {$keyword ne "RECT" || [llength $words] != 6 || [lindex $words 5] ne ";"} {
        error "views: unexpected obstruction in the abstract: $line"
      }
      lassign [lmap value [lrange $words 1 4] {dbu $value}] x1 y1 x2 y2
      if {$x1 >= $lef_x2 || $x2 <= $lef_x1 || $y1 >= $lef_y2 || $y2 <= $lef_y1} {
        puts $lef $line
        continue
      }

      # Keep the parts of the rectangle below, above and beside the keep-out
      set pieces {}
      if {$y1 < $lef_y1} {
        lappend pieces [list $x1 $y1 $x2 $lef_y1]
      }
      if {$y2 > $lef_y2} {
        lappend pieces [list $x1 $lef_y2 $x2 $y2]
      }
      set band_y1 [expr {max($y1, $lef_y1)}]
      set band_y2 [expr {min($y2, $lef_y2)}]
      if {$x1 < $lef_x1} {
        lappend pieces [list $x1 $band_y1 $lef_x1 $band_y2]
      }
      if {$x2 > $lef_x2} {
        lappend pieces [list $lef_x2 $band_y1 $x2 $band_y2]
      }
      set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
      foreach piece $pieces {
        puts $lef "${indent}RECT  [join [lmap value $piece {lef_um $value}]] ;"
      }
      incr cut_shapes
      continue
    }
    puts $lef $line
  }
  close $source
  close $lef
  if {$cut_shapes == 0} {
    error "views: the abstract has no obstruction over the keep-out to cut"
  }
  file rename -force $stage_dir/$name.cut.lef $stage_dir/$name.lef
  file delete $whole_lef
  puts "views: opened the keep-out on [llength $open_layers] layers, [join $open_layers {, }]"

  write_sdc -no_timestamp $stage_dir/$name.sdc
  write_verilog $stage_dir/$name.v
  file copy -force $routed_dir/$name.spef $stage_dir/$name.spef
  puts "views: wrote $name.lef, $name.sdc, $name.v and $name.spef"
}
