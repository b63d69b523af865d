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

# Free clock nets of the tree: driven by a tree buffer with no clock gate above it, each with its driver's place
# and midway arrival, and room for one more load within the kit's fanout of 8
proc free_taps {scene} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [buffer_input $inst] eq "NULL"} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] > 8} {
      continue
    }
    # Walk up to the root: a clock gate on the way makes the net one that stops
    set gated 0
    set term [buffer_input $inst]
    while {$term ne "NULL" && [$term getNet] ne "NULL"} {
      set driver [driver_of [$term getNet]]
      if {$driver eq "NULL"} {
        break
      }
      if {[string match sg13g2_slgcp_* [[[$driver getInst] getMaster] getName]]} {
        set gated 1
        break
      }
      set term [buffer_input [$driver getInst]]
    }
    if {$gated} {
      continue
    }
    lassign [rising_arrival [pin_of $output] $scene] clock arrival
    if {$clock eq ""} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend taps [list [$output getNet] $clock $arrival $x $y]
  }
  return $taps
}
