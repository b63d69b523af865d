set block [ord::get_db_block]
set scene [lindex $::env(MODES) 0]_[lindex $::env(CORNERS) 0]
set advance $::env(MEMORY_CLOCK_ADVANCE)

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

# MEMORY CLOCK ADVANCE
# Each memory's own leaf buffer is hung one level higher up its tree at a time, until the memory clock arrives
# the advance ahead of its domain's mean register arrival. The address hold of the memories then needs fewer delay
# cells, and the read data gain the same time.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
  }
}
set means [dict create]
foreach inst $memories {
  foreach term [$inst getITerms] {
    set name [[$term getMTerm] getName]
    if {![string match *_CLK $name] || [string match *BIST* $name] || [$term getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins "[$inst getName]/$name"]
    lassign [rising_arrival $pin $scene] clock arrival
    if {$clock eq ""} {
      continue
    }
    if {![dict exists $means $clock]} {
      dict set means $clock [mean_clock_arrival $clock $scene]
    }
    set target [expr {[dict get $means $clock] - $advance}]
    set start $arrival
    set levels 0
    while {$arrival > $target + 0.1} {
      # The memory must have a leaf of its own, or one shared only with other memories, whose input then moves to
      # the net above its driver
      set leaf_output [driver_of [$term getNet]]
      if {$leaf_output eq "NULL"} {
        break
      }
      set shared 0
      foreach load [[$term getNet] getITerms] {
        if {$load ne $leaf_output && ![[[$load getInst] getMaster] isBlock]} {
          incr shared
        }
      }
      if {$shared} {
        break
      }
      set leaf_input [buffer_input [$leaf_output getInst]]
      if {$leaf_input eq "NULL"} {
        break
      }
      set upper_output [driver_of [$leaf_input getNet]]
      if {$upper_output eq "NULL"} {
        break
      }
      set upper_input [buffer_input [$upper_output getInst]]
      if {$upper_input eq "NULL" || [llength [[$upper_input getNet] getITerms]] > 8} {
        break
      }
      # A level up gains about the upper buffer's delay, and stops where that would pass the target
      set gain [expr {[lindex [rising_arrival [pin_of $leaf_input] $scene] 1] - \
        [lindex [rising_arrival [pin_of $upper_input] $scene] 1]}]
      if {$arrival - $gain < $target - 0.05} {
        break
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
      estimate_parasitics -placement
      lassign [rising_arrival $pin $scene] clock arrival
      incr levels
    }
    puts [format "memory clock %s/%s: %s mean %.3f, arrival %.3f -> %.3f ns, %d levels up" [$inst getName] $name \
      $clock [dict get $means $clock] $start $arrival $levels]
  }
}
