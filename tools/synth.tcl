# dba_sched synthesis

if {[llength $argv] < 3} {
  error "usage: gatesyn tools/synth.tcl OUT_DIR FLOP_LEVELS SOURCE.."
}
set out [lindex $argv 0]
set flop_levels [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out
puts "synth: FLOP_LEVELS=$flop_levels into $out"

set_thread_count 4

# Read the slow corner
# LVT first, since the first library sets the units (ps, fF). Flops and clock
# gates come from LVT alone. The RVT buffers are read only for the port
# driver that the constraints name, and the macros come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set macros {fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeram7_256x32 fakeram_32x46}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Read the layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Bar cells the layout can't take
# The layout flow swaps each DFFHQN for the SDFH of the same drive, both with
# QN. DFFHQx4 and DFFLQx4 have Q and no such twin, so they are barred, and so
# are latches. The asynchronous-clear flop stays for the reset synchronizers,
# which are outside scan. Clock gates come only from the RTL's wrapper.
set_dont_use {
  *x1p*_ASAP7_75t_*
  *xp*_ASAP7_75t_*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQx4*
  DHL*
  DLL*
  *_ASAP7_75t_R
}
unset_dont_use ICGx1_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep every register as written
# Registers keep their names and polarity, so that the netlist can be checked
# register by register against the RTL, and none is merged or dropped for
# being constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top dba_sched -parameter FLOP_LEVELS=$flop_levels $sources
# The constraints are those of the 850 MHz block unless SYNTH_SDC names others
set sdc constraints/dba_sched.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set sdc $::env(SYNTH_SDC)
}
puts "synth: constraints $sdc"
read_sdc -read_dir /opt/signoff $sdc

# Leave room for the layout
# A late derate 5% above the constraints' own gives the placed paths some
# margin for wires and repair, for a fraction of a percent of area.
set_timing_derate -late -cell_delay -net_delay 1.10

# Build
synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/dba_sched.v
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt

# Count cells by kind
set counts [dict create all 0 macros 0 flops 0 clock_gates 0 buffers 0 ties 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  dict incr counts all
  if {[string match *_ASAP7_75t_SL $ref]} {
    dict incr counts slvt
  }
  if {[get_property $cell is_macro]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match ICG* $ref]} {
    dict incr counts clock_gates
  } elseif {[regexp {^(DFF|SDF)} $ref]} {
    dict incr counts flops
  } elseif {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match TIE* $ref]} {
    dict incr counts ties
  }
}
set cells [dict get $counts all]
set standard [expr {$cells - [dict get $counts macros]}]
set plain_logic [expr {$standard - [dict get $counts flops] - [dict get $counts clock_gates] - [dict get $counts buffers] - [dict get $counts ties]}]
set figures [open $out/figures.txt w]
puts $figures "cells [dict get $counts all]"
puts $figures "macros [dict get $counts macros]"
puts $figures "standard_cells $standard"
puts $figures "logic_cells [expr {$cells - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $figures "logic_without_buffers $plain_logic"
puts $figures "flops [dict get $counts flops]"
puts $figures "clock_gates [dict get $counts clock_gates]"
puts $figures "buffers [dict get $counts buffers]"
puts $figures "ties [dict get $counts ties]"
puts $figures "slvt_cells [dict get $counts slvt]"
puts $figures [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt] / $standard}]]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "macro_area_um2 %.1f" $macro_area]
close $figures
puts "synth: wrote $out/dba_sched.v"
