# Scan swap

# Replace each flip-flop by its scan twin under the same name. SDFH has only
# QN, as DFFHQN has, so the function holds with SE low.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}
set swapped 0
set excluded {}
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_flop $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[scan_excluded $name]} {
    lappend excluded "$name $master_name"
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    lappend missing "$name $master_name"
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $missing] > 0} {
  error "flip-flops without a scan twin: [join $missing {, }]"
}

# Report the swap
set report [open $stage_dir/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "kept out of scan [llength $excluded]"
foreach line [lsort $excluded] {
  puts $report "  $line"
}
close $report
puts "Scan swap: $swapped flip-flops swapped, [llength $excluded] kept out"
