set block [ord::get_db_block]

# PORT BUFFERS
# Setup repair may take out the buffer that placement put at a port, so every switching port gets one again where
# it meets logic. Clock ports feed their trees, and antenna diodes are no logic. Hold repair may have turned a port
# buffer into a delay cell, which serves as well.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $::env(CLOCK_PORTS)} {
    continue
  }
  set loads {}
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
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[lindex $loads 0] getName]]} {
      continue
    }
  } elseif {$driver eq "" || [llength $loads] || [regexp {^sg13g2_(buf|dlygate)} [$driver getName]]} {
    continue
  }
  insert_buffer -net $net -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer -net_name port_net
  incr added
}
puts "port buffers: $added added"
