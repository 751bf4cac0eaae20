# Metal change on spare cells

# The revision's script sets eco_prefix, which starts the name of every new net
if {![info exists eco_prefix]} {
  error "eco: eco_prefix is not set"
}
set spare_list $::env(ECO_SPARES)
set block [ord::get_db_block]

# Read the gate, reconnect and free lines
set gates {}
set reconnects {}
set frees {}
set handle [open $spare_list]
while {[gets $handle line] >= 0} {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate {
      lappend gates [lrange $words 1 end]
    }
    reconnect {
      lappend reconnects [lrange $words 1 end]
    }
    free {
      lappend frees [lrange $words 1 end]
    }
    default {
      error "eco: unknown line in $spare_list: $line"
    }
  }
}
close $handle

# Find each gate's spare cell, which must still be free
proc spare_cell {place cell} {
  lassign [split $place _] cluster index
  set name "spare_${cluster}_${index}_[string tolower $cell]"
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: spare cell $name not found"
  }
  if {![string match "${cell}_ASAP7_75t_*" [[$inst getMaster] getName]]} {
    error "eco: $name is a [[$inst getMaster] getName], not a $cell"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {SE SI CLK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_\d+_low\d+$} [$net getName]]} {
      error "eco: $name is in use"
    }
  }
  return $inst
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# Give each gate its output net
# A spare flip-flop's output already drives its scan chain, and keeps that
# net. Every other output gets a new net.
set cells [dict create]
set outputs [dict create]
set touched [dict create]
foreach gate $gates {
  lassign $gate change name place cell
  set inst [spare_cell $place $cell]
  $inst setDoNotTouch 0
  dict set cells $name $inst
  set output [output_iterm $inst]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${eco_prefix}_$name]
    $output connect $net
  }
  dict set outputs $name $net
  dict set touched [$net getName] $net
}

# Lift dont_touch from a net while its pins move, and note it to set again
set held_nets [dict create]
proc release {net} {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    dict set ::held_nets [$net getName] $net
  }
}

proc signal_net {signal} {
  if {[string index $signal 0] eq "@"} {
    set name [string range $signal 1 end]
    if {![dict exists $::outputs $name]} {
      error "eco: no gate named $name"
    }
    return [dict get $::outputs $name]
  }
  set net [$::block findNet $signal]
  if {$net eq "NULL"} {
    error "eco: net $signal not found"
  }
  return $net
}

# Move each gate's inputs from the tie nets to their signals
foreach gate $gates {
  lassign $gate change name place cell
  set inst [dict get $cells $name]
  foreach input [lrange $gate 4 end] {
    if {![regexp {^(\w+)=(\S+)$} $input -> pin signal]} {
      error "eco: input $input of $name is not PIN=NET or PIN=@GATE"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    set tie [$iterm getNet]
    dict set touched [$tie getName] $tie
    release $tie
    $iterm disconnect
    set net [signal_net $signal]
    release $net
    $iterm connect $net
    dict set touched [$net getName] $net
  }
}

# Move the pins of existing cells
foreach item $reconnects {
  lassign $item change inst_name pin old_name signal
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "eco: pin $inst_name/$pin not found"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    error "eco: $inst_name/$pin is not on $old_name"
  }
  release $old
  $iterm disconnect
  set net [signal_net $signal]
  release $net
  $iterm connect $net
  dict set touched $old_name $old
  dict set touched [$net getName] $net
}

# Give spare cells that an earlier revision used back to their cluster
# Each input goes back on the tie net, and the output net, whose loads have
# moved, is removed, so that the cell is free as it was laid out.
foreach item $frees {
  lassign $item change inst_name tie_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || ![string match "spare_*" $inst_name]} {
    error "eco: spare cell $inst_name not found"
  }
  set tie [$block findNet $tie_name]
  if {$tie eq "NULL" || ![regexp {^spare_\d+_low\d+$} $tie_name]} {
    error "eco: $tie_name is not a tie net"
  }
  $inst setDoNotTouch 0
  set output [output_iterm $inst]
  set net [$output getNet]
  if {$net ne "NULL"} {
    set net_name [$net getName]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      error "eco: $net_name still has loads, so $inst_name cannot be freed"
    }
    $output disconnect
    odb::dbNet_destroy $net
    dict unset touched $net_name
    dict unset held_nets $net_name
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
      continue
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      release $old
      $iterm disconnect
      dict set touched [$old getName] $old
    }
    release $tie
    $iterm connect $tie
  }
  dict set touched $tie_name $tie
  dict set cells free_$inst_name $inst
}

# Keep the spare cells untouched by later repair, as in A0
dict for {name inst} $cells {
  $inst setDoNotTouch 1
}
dict for {name net} $held_nets {
  $net setDoNotTouch 1
}

# Clear the wires of every net that changed, so that the router takes them anew
foreach name [lsort [dict keys $touched]] {
  set wire [[dict get $touched $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

puts "eco: [llength $gates] spare cells used, [llength $reconnects] pins moved, [llength $frees] spare cells freed, [dict size $touched] nets rewired"
