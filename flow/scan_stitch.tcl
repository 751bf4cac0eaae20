# Scan stitch by location

# Sort the scan flip-flops by clock
set domain_flops [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $master_name] || [scan_excluded [$inst getName]]} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL"} {
    error "flip-flop [$inst getName] ($master_name) has no scan input"
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "no clock port found for [$inst getName]"
  }
  set box [$inst getBBox]
  dict lappend domain_flops $clock [list [$box xCenter] [$box yCenter] $inst]
}

# Order a group in bands of rows, up its west half and down its east half
set band [dbu 2.16]
proc serpentine {flops upward} {
  set banded {}
  foreach flop $flops {
    lassign $flop x y
    set row [expr {$y / $::band}]
    lappend banded [list $row [expr {$row % 2 == 0 ? $x : -$x}] [lindex $flop 2]]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $banded]]
  if {!$upward} {
    set order [lreverse $order]
  }
  set result {}
  foreach item $order {
    lappend result [lindex $item 2]
  }
  return $result
}

proc u_order {flops} {
  set flops [lsort -integer -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  return [concat [serpentine [lrange $flops 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $flops $half end] 0]]
}

# Split each clock into columns of equal count, one chain each
set pclk_chains $::env(SCAN_PCLK_CHAINS)
set clk_chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  if {$chain ni $pclk_chains} {
    lappend clk_chains $chain
  }
}
foreach clock [dict keys $domain_flops] {
  if {$clock ni {clk pclk}} {
    error "scan flip-flops on clock $clock, which no chain takes"
  }
}
set chains [dict create]
foreach {clock chain_list} [list clk $clk_chains pclk $pclk_chains] {
  set flops [lsort -integer -index 0 [dict get $domain_flops $clock]]
  set count [llength $flops]
  set groups [llength $chain_list]
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last [expr {($group + 1) * $count / $groups - 1}]
    dict set chains [lindex $chain_list $group] [list $clock [u_order [lrange $flops $first $last]]]
  }
}

# Find or make the net of a port
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# Connect each chain from scan_in[n] through SI and QN to scan_out[n]. SDFH
# has only QN, so every stage inverts; the tester takes that from the chain's
# length.
set report [open $stage_dir/scan_chains.rpt w]
puts $report "Scan chains of $::env(DESIGN_NAME), written by flow/scan_stitch.tcl"
puts $report "chain clock flip-flops first last"
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] clock flops
  set in_net [port_net "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]

  # Start the chain next to scan_in
  set pin_box [$in_net getBTerms]
  set pin_box [[lindex [[lindex $pin_box 0] getBPins] 0] getBBox]
  set head [[lindex $flops 0] getBBox]
  set tail [[lindex $flops end] getBBox]
  if {abs([$tail xCenter] - [$pin_box xCenter]) + abs([$tail yCenter] - [$pin_box yCenter])
      < abs([$head xCenter] - [$pin_box xCenter]) + abs([$head yCenter] - [$pin_box yCenter])} {
    set flops [lreverse $flops]
  }

  # Join each QN to the next SI
  set net $in_net
  set index 0
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [format "scan_%d_%04d" $chain $index]]
      $output connect $net
    }
    incr index
  }

  # Drive scan_out from the last QN, in place of the constant from synthesis
  set out_net [$out_bterm getNet]
  if {$out_net ne "NULL"} {
    set driver [net_driver $out_net]
    if {$driver ne ""} {
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[regexp {^BUF} $driver_master]} {
        set feed [[$driver_inst findITerm A] getNet]
        [$driver_inst findITerm A] disconnect
        [$driver_inst findITerm A] connect $net
        set feed_driver [net_driver $feed]
        if {[llength [$feed getITerms]] == 1 && $feed_driver ne ""
            && [regexp {^TIE} [[[$feed_driver getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$feed_driver getInst]
          odb::dbNet_destroy $feed
        }
        set net ""
      } elseif {[regexp {^TIE} $driver_master]} {
        $driver disconnect
        if {[llength [$out_net getITerms]] == 0} {
          odb::dbInst_destroy $driver_inst
        }
      } else {
        error "scan_out\[$chain\] is driven by $driver_master, not by a constant"
      }
    }
  }
  if {$net ne ""} {
    $out_bterm disconnect
    $out_bterm connect $net
    if {$out_net ne "NULL" && [llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
      odb::dbNet_destroy $out_net
    }
  }

  puts $report [format "%d %s %d %s %s" $chain $clock [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  puts "Scan chain $chain on $clock: [llength $flops] flip-flops"
}
close $report
