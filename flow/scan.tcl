# Scan cell queries

# Name the scan twin of the same drive and Vt
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Tell flip-flops by their master
proc is_flop {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# Keep the reset synchronizers and the first stage of each data synchronizer out of scan
proc scan_excluded {inst_name} {
  foreach path $::env(SCAN_EXCLUDE) {
    if {[string match "$path.*" $inst_name] || [string match "$path/*" $inst_name]} {
      return 1
    }
  }
  foreach leaf $::env(SCAN_EXCLUDE_LEAF) {
    set pattern [format {[./]%s(\\?\[[0-9]+\\?\])*(\$|$)} $leaf]
    if {[regexp $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# Find the output pin on a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trace a clock pin back to its port, through clock gates, buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
