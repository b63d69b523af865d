set block [ord::get_db_block]

# PORT BUFFERS
# Setup repair may take out the buffer that placement put at a port, so every switching port gets one again where
# it meets logic. Clock ports feed their trees, and antenna diodes are no logic. Hold repair may have turned a port
# buffer into a delay cell, which serves as well.
# Setup repair also moves an input's only buffer towards its logic, which left 0.19 pF of wire on the pin. A buffer
# farther than PORT_BUFFER_REACH from its pin gets one at the pin in front of it.
set reach [expr {$::env(PORT_BUFFER_REACH) * [$block getDbUnitsPerMicron]}]

proc port_box {bterm} {
  set box [$bterm getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc port_distance {bterm inst} {
  lassign [port_box $bterm] x1 y1 x2 y2
  lassign [$inst getLocation] x y
  expr {abs($x - ($x1 + $x2) / 2) + abs($y - ($y1 + $y2) / 2)}
}

# The nearest place inside the core, which detailed placement then makes legal
proc port_place {bterm inst} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  lassign [port_box $bterm] x1 y1 x2 y2
  set x [expr {min(max(($x1 + $x2) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(($y1 + $y2) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  list $x $y
}

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $::env(CLOCK_PORTS)} {
    continue
  }
  set loads {}
  set load_insts {}
  set driver ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq $::env(ANTENNA_CELL)} {
      continue
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $master
    } else {
      lappend loads $master
      lappend load_insts [$iterm getInst]
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[lindex $loads 0] getName]]
        && [port_distance $bterm [lindex $load_insts 0]] <= $reach} {
      continue
    }
  } elseif {$driver eq "" || [llength $loads] || [regexp {^sg13g2_(buf|dlygate)} [$driver getName]]} {
    continue
  }
  insert_buffer -net $net -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer -net_name port_net
  incr added

  # An input's buffer stands at its pin, so that the chip drives the pin and not the wire to the logic
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::env(PORT_BUFFER) && [string match port_buffer* [$inst getName]]} {
        lassign [port_place $bterm $inst] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }
}
puts "port buffers: $added added"
