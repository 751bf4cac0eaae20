# Clock tree of dba_sched

set flow_stage cts
set flow_input_db $::env(RESULTS_DIR)/place/$::env(DESIGN_NAME).odb
source flow/setup.tcl
source flow/scan.tcl

# Take the macros off the clock before the tree is built, since the tree
# builder would give them a tree of their own at no planned time. They get
# their own tree below, fed from the register tree.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    if {[$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ne "clk"} {
      error "macro [$inst getName] is not clocked by clk"
    }
    $clock_pin disconnect
    lappend macros $inst
  }
}

# Build the trees, with clock wires priced on M5, where they are routed
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_BUF_CELL) -buf_list $::env(CTS_BUF_CELL) -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
step_time clock_tree_synthesis

# Find the nets of the clk tree ahead of the clock gates
set tree_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}

# Measure the mean arrival at the registers of clk, at the slow corner
set arrival_sum 0.0
set register_count 0
foreach pin [get_pins -hierarchical */CLK] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] && [clock_source [$inst findITerm CLK]] eq "clk"} {
    set arrival_sum [expr {$arrival_sum + [get_property $pin arrival_max_rise]}]
    incr register_count
  }
}
set register_mean [expr {$arrival_sum / $register_count}]
set macro_target [expr {$register_mean - $::env(CTS_MACRO_ADVANCE)}]

# Give the arrival at a net's driver at the slow corner, or 0 at the clock port
proc net_arrival {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return 0.0
  }
  return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}

# Measure the mean clock arrival at the macros
proc macro_mean {} {
  set sum 0.0
  foreach inst $::macros {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/clk] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $::macros]}]
}

# Feed the macro tree from a net of the register tree, with its root buffer
# next to the net's driver, and build the macro tree
proc build_macro_tree {net} {
  set root [$::block findInst clkbuf_macro_root]
  [$root findITerm A] disconnect
  [$root findITerm A] connect $net
  set driver [net_driver $net]
  if {$driver eq ""} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  } else {
    set box [[$driver getInst] getBBox]
  }
  set core [$::block getCoreArea]
  $root setLocation [expr {max([$box xMax], [$core xMin])}] [expr {max([$box yMin], [$core yMin])}]
  $root setPlacementStatus PLACED
  detailed_placement
  clock_tree_synthesis -root_buf $::env(CTS_BUF_CELL) -buf_list $::env(CTS_BUF_CELL) -sink_clustering_enable \
    -clk_nets clk_macros
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Clock the macros ahead of the registers by the planned advance, on a tree
# of their own behind a root buffer. The root is fed first from the clock
# port, and then from the net of the register tree whose arrival leaves the
# macros nearest the target, so that the two trees share what they can.
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_CELL)]
set macro_root [odb::dbInst_create $block $buffer_master clkbuf_macro_root]
set macro_net [odb::dbNet_create $block clk_macros]
$macro_net setSigType CLOCK
[$macro_root findITerm Y] connect $macro_net
foreach inst $macros {
  [$inst findITerm clk] connect $macro_net
}
set port_net [lindex $tree_nets 0]
build_macro_tree $port_net
set macro_latency [expr {[macro_mean] - [net_arrival $port_net]}]
set best $port_net
foreach net $tree_nets {
  if {abs([net_arrival $net] + $macro_latency - $macro_target) < abs([net_arrival $best] + $macro_latency - $macro_target)} {
    set best $net
  }
}
if {$best ne $port_net} {
  build_macro_tree $best
}

# Delay the macro tree where even the clock port feeds it too early. A
# short macro tree, as in a small die, leaves the macros well over the
# planned advance, and the routed wires add some 5 to 10 ps to it.
set macro_delays 0
while {$register_mean - [macro_mean] > $::env(CTS_MACRO_ADVANCE) + 5 && $macro_delays < 4} {
  set root [$block findInst clkbuf_macro_root]
  set feed [[$root findITerm A] getNet]
  set delay [odb::dbInst_create $block $buffer_master clkbuf_macro_delay_$macro_delays]
  set delay_net [odb::dbNet_create $block clk_macros_delay_$macro_delays]
  $delay_net setSigType CLOCK
  [$root findITerm A] disconnect
  [$delay findITerm A] connect $feed
  [$delay findITerm Y] connect $delay_net
  [$root findITerm A] connect $delay_net
  set location [$root getLocation]
  $delay setLocation [lindex $location 0] [lindex $location 1]
  $delay setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
  incr macro_delays
}
puts [format "Macro clocks: fed from %s through %d delay buffers, mean arrival %.1f ps, %.1f ps ahead of the registers (%.1f ps)" \
  [$best getName] $macro_delays [macro_mean] [expr {$register_mean - [macro_mean]}] $register_mean]
step_time macro_clocks

# Order the scan chains by clock leaf and arrival, where the variant asks for it
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER) eq "clock"} {
  source flow/scan_reorder.tcl
  step_time scan_reorder
}

# Read the constraints again, since port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup, then hold at both corners, with the delay cells free for hold alone
estimate_parasitics -placement
repair_timing -setup
step_time repair_setup
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
step_time repair_hold

# Legalize and check
detailed_placement
check_placement
step_time detailed_placement

# Report and save
estimate_parasitics -placement
source flow/timing_reports.tcl
save_stage
