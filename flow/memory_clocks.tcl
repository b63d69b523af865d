set block [ord::get_db_block]
set scene [lindex $::env(MODES) 0]_[lindex $::env(CORNERS) 0]

# Clock and midway arrival of a rising edge at a pin, in the scene given
proc rising_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return {}
  }
  list $clock [expr {($early + $late) / 2.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_of {term} {
  get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

proc buffer_input {inst} {
  if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    return NULL
  }
  $inst findITerm A
}

proc is_block {term} {
  [[$term getInst] getMaster] isBlock
}

# Clock pins of the registers that take a memory's outputs, through buffers and inverters
proc dout_clock_pins {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  set found [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set load [$term getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      set clock [$load findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        dict set found [$load getName] $clock
      }
    }
  }
  dict values $found
}

# One level up the tree for a memory clock pin. A leaf that drives only memories moves up as a whole, otherwise
# the pin alone moves to the net above, while that net stays within the kit's fanout of 8.
proc step_up {term} {
  set leaf_output [driver_of [$term getNet]]
  if {$leaf_output eq "NULL"} {
    return 0
  }
  set leaf_input [buffer_input [$leaf_output getInst]]
  if {$leaf_input eq "NULL"} {
    return 0
  }
  set upper_net [$leaf_input getNet]
  set upper_output [driver_of $upper_net]
  if {$upper_output eq "NULL" || [llength [$upper_net getITerms]] > 8} {
    return 0
  }
  set others 0
  foreach load [[$term getNet] getITerms] {
    if {$load ne $leaf_output && ![is_block $load]} {
      incr others
    }
  }
  if {!$others} {
    set upper_input [buffer_input [$upper_output getInst]]
    if {$upper_input eq "NULL" || [llength [[$upper_input getNet] getITerms]] > 8} {
      return 0
    }
    set old_net [$leaf_input getNet]
    $leaf_input disconnect
    $leaf_input connect [$upper_input getNet]
    if {[llength [$old_net getITerms]] == 1} {
      set orphan [$upper_output getInst]
      $upper_input disconnect
      $upper_output disconnect
      odb::dbNet_destroy $old_net
      odb::dbInst_destroy $orphan
    }
    return 1
  }
  if {[llength [$upper_net getITerms]] >= 9} {
    return 0
  }
  set old_net [$term getNet]
  $term disconnect
  $term connect $upper_net
  if {[llength [$old_net getITerms]] == 1} {
    set orphan [$leaf_output getInst]
    $leaf_input disconnect
    $leaf_output disconnect
    odb::dbNet_destroy $old_net
    odb::dbInst_destroy $orphan
  }
  return 1
}

# MEMORY CLOCK LEADS
# Each single-port memory clock pin moves up its tree a level at a time until it arrives the lead ahead of the
# earliest register that takes its read data. The DOUT registers keep their places.
set lead $::env(MEMORY_CLOCK_LEAD)
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    continue
  }
  set term [$inst findITerm A_CLK]
  set pin [pin_of $term]
  lassign [rising_arrival $pin $scene] clock arrival
  set earliest {}
  foreach register [dout_clock_pins $inst] {
    set value [lindex [rising_arrival [pin_of $register] $scene] 1]
    if {$earliest eq "" || $value < $earliest} {
      set earliest $value
    }
  }
  set target [expr {$earliest - $lead}]
  set start $arrival
  set levels 0
  while {$arrival > $target + 0.05 && [step_up $term]} {
    estimate_parasitics -placement
    set arrival [lindex [rising_arrival $pin $scene] 1]
    incr levels
  }
  puts [format "memory clock %s/A_CLK: DOUT registers from %.3f, arrival %.3f -> %.3f ns (target %.3f), %d levels up" \
    [$inst getName] $earliest $start $arrival $target $levels]
}
