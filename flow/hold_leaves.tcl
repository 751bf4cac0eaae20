# Flops moved onto the clock leaf of their launching flop
#
# A register-to-register stage with no logic between (QN through an
# inverter or buffer to D) keeps its hold on one clock leaf, and needs hold
# cells where the capturing flop's leaf comes later than the launching
# flop's. Such a capturing flop is moved onto the launching flop's leaf when
# that leaf is driven from the same gate or port through buffers alone, its
# buffer lies within HOLD_LEAF_REACH um, and it drives fewer than
# HOLD_LEAF_FANOUT pins. A flop whose D is reached from several launching
# flops is left where it is.

set leaf_reach [dbu $::env(HOLD_LEAF_REACH)]
set leaf_fanout $::env(HOLD_LEAF_FANOUT)
set leaf_least [expr {$::env(HOLD_LEAF_LEAST) * 1e-12}]

# Give the gate output or port net above a clock net, through buffers
proc leaf_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Give the flop that drives a D pin through inverters and buffers, or ""
proc launching_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_flop $master]} {
      return $inst
    }
    if {![regexp {^(INV|BUF)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

set moves {}
foreach inst [$block getInsts] {
  if {![is_flop [[$inst getMaster] getName]]} {
    continue
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  set launch [launching_flop $data]
  if {$launch eq "" || $launch eq $inst} {
    continue
  }
  set capture_leaf [[$inst findITerm CLK] getNet]
  set launch_leaf [[$launch findITerm CLK] getNet]
  if {$capture_leaf eq $launch_leaf || [leaf_root $capture_leaf] ne [leaf_root $launch_leaf]} {
    continue
  }
  if {[clock_arrival $inst] - [clock_arrival $launch] < $leaf_least} {
    continue
  }
  set leaf_driver [net_driver $launch_leaf]
  if {$leaf_driver eq ""} {
    continue
  }
  set leaf_box [[$leaf_driver getInst] getBBox]
  set box [$inst getBBox]
  set distance [expr {abs([$leaf_box xCenter] - [$box xCenter]) + abs([$leaf_box yCenter] - [$box yCenter])}]
  if {$distance > $leaf_reach} {
    continue
  }
  lappend moves [list $inst $launch_leaf]
}

# Move each flop while its new leaf has room
set moved 0
foreach move $moves {
  lassign $move inst leaf
  if {[llength [$leaf getITerms]] > $leaf_fanout} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $leaf
  incr moved
}
estimate_parasitics -placement
puts "Hold leaves: $moved of [llength $moves] capturing flops moved onto their launching flop's leaf"
