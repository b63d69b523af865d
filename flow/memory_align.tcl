# MEMORY CLOCK ALIGNMENT
# The memory clock taps are placed on the tree builder's estimate (flow/memory_clocks.tcl), and the routes move each
# memory clock pin by up to about 0.07 ns against the registers (run r47). On routed wires each bank or curve memory
# is brought back to where its DOUT registers end at the registers' late end, or where the latest memory can end
# them at the earliest if that is later; a memory whose lead is shorter than the longest may lie anywhere from
# there back to the longest lead before that end. Only the sizes of its delay buffer and feeder change
# (MEMORY_ALIGN_SIZES), so that the loaded parasitics still describe the nets, and the transitions at the feeder's
# and the tap's inputs stay under MEMORY_ALIGN_SLEW. Both lie before the tap, so the DOUT registers move with their
# memory and each lead stays as built (a tap of another size would change the stage's delay and so the lead: run
# r49). align_memory_clocks returns the number of memories whose sizes changed; with apply 0 it only counts them.
source flow/clock_taps.tcl

proc align_memory_clocks {scene apply report} {
  set block [ord::get_db_block]
  set memories {}
  foreach inst [$block getInsts] {
    foreach pattern $::env(MEMORY_LEAD_MACROS) {
      if {[string match $pattern [$inst getName]]} {
        set name [string map {[ _ ] _ . _ \\ {}} [$inst getName]]
        set delay_buffer [$block findInst ${name}_delay]
        set feeder [$block findInst ${name}_feed]
        set tap [$block findInst ${name}_tap]
        if {$delay_buffer eq "NULL" || $feeder eq "NULL" || $tap eq "NULL"} {
          error "memory alignment: [$inst getName] has no delay buffer, feeder or tap"
        }
        lappend memories [list $inst [list $delay_buffer $feeder] $tap [dout_clock_pins $inst]]
        break
      }
    }
  }
  if {![llength $memories]} {
    error "memory alignment: no memory matches MEMORY_LEAD_MACROS"
  }

  # The registers' late end, without the memories and their DOUT registers
  set moved [dict create]
  foreach memory $memories {
    foreach term [lindex $memory 3] {
      dict set moved [get_full_name [pin_of $term]] 1
    }
  }
  set clock [lindex [rising_arrival [pin_of [[lindex $memories 0 0] findITerm A_CLK]] $scene] 0]
  set late {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[dict exists $moved [get_full_name $pin]] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [rising_arrival $pin $scene]
    if {[llength $arrival] && [lindex $arrival 0] eq $clock && ($late eq "" || [lindex $arrival 1] > $late)} {
      set late [lindex $arrival 1]
    }
  }
  if {$late eq ""} {
    error "memory alignment: no register arrival on $clock"
  }

  # Each memory's arrival, lead and the arrivals that the sizes of its delay buffer and feeder allow; they keep
  # their sizes while the others are tried
  set rows {}
  set longest 0.0
  set earliest_end $late
  foreach memory $memories {
    lassign $memory inst feeder tap registers
    set pin [pin_of [$inst findITerm A_CLK]]
    set arrival [lindex [rising_arrival $pin $scene] 1]
    set latest {}
    foreach term $registers {
      set value [lindex [rising_arrival [pin_of $term] $scene] 1]
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
    set lead [expr {$latest - $arrival}]
    set longest [expr {max($longest, $lead)}]
    lassign $feeder delay_buffer feed
    set kept [list [$delay_buffer getMaster] [$feed getMaster]]
    set options {}
    foreach delay_master $::env(MEMORY_ALIGN_SIZES) {
      foreach feed_master $::env(MEMORY_ALIGN_SIZES) {
        $delay_buffer swapMaster [[ord::get_db] findMaster $delay_master]
        $feed swapMaster [[ord::get_db] findMaster $feed_master]
        set slew [expr {max([get_property [pin_of [$tap findITerm A]] slew_max], \
          [get_property [pin_of [$feed findITerm A]] slew_max])}]
        if {$slew <= $::env(MEMORY_ALIGN_SLEW)} {
          lappend options [list [lindex [rising_arrival $pin $scene] 1] "$delay_master $feed_master"]
        }
      }
    }
    $delay_buffer swapMaster [lindex $kept 0]
    $feed swapMaster [lindex $kept 1]
    set options [lsort -real -index 0 $options]
    if {[llength $options]} {
      set earliest_end [expr {max($earliest_end, [lindex $options 0 0] + $lead)}]
    }
    lappend rows [list $inst $feeder $tap $pin $arrival $lead $options]
  }

  # The DOUT registers end at the registers' late end, or where the latest memory can come no earlier
  set end $earliest_end
  set changed 0
  puts $report [format "memory clock alignment at %s: registers end at %.3f ns, DOUT registers to end at %.3f ns,\
    longest lead %.3f ns" $scene $late $end $longest]
  foreach row $rows {
    lassign $row inst feeder tap pin arrival lead options
    set low [expr {$end - $longest}]
    set high [expr {$end - $lead}]
    set sizes "[[[lindex $feeder 0] getMaster] getName] [[[lindex $feeder 1] getMaster] getName]"
    if {$arrival >= $low - $::env(MEMORY_ALIGN_TOLERANCE) && $arrival <= $high + $::env(MEMORY_ALIGN_TOLERANCE)} {
      puts $report [format "  %-32s %.3f ns, window %.3f to %.3f ns, kept (%s)" [$inst getName] $arrival $low \
        $high $sizes]
      continue
    }
    if {!$apply} {
      puts $report [format "  %-32s %.3f ns, window %.3f to %.3f ns, to move" [$inst getName] $arrival $low $high]
      incr changed
      continue
    }
    # Of the sizes that come within MEMORY_ALIGN_TOLERANCE of the best, one that keeps the feeder is taken: the
    # feeder drives the long wire, whose route then stays as it is
    set target [expr {($low + $high) / 2.0}]
    set best {}
    foreach option $options {
      if {$best eq "" || abs([lindex $option 0] - $target) < abs([lindex $best 0] - $target)} {
        set best $option
      }
    }
    set feed_kept [[[lindex $feeder 1] getMaster] getName]
    set kept_best {}
    foreach option $options {
      if {[lindex $option 1 1] eq $feed_kept && ($kept_best eq ""
          || abs([lindex $option 0] - $target) < abs([lindex $kept_best 0] - $target))} {
        set kept_best $option
      }
    }
    if {$kept_best ne "" && abs([lindex $kept_best 0] - $target) <= abs([lindex $best 0] - $target)
        + $::env(MEMORY_ALIGN_TOLERANCE)} {
      set best $kept_best
    }
    if {$best eq ""} {
      error "memory alignment: no sizes of [$inst getName]'s delay buffer and feeder keep the transition under\
        $::env(MEMORY_ALIGN_SLEW) ns"
    }
    lassign $best value masters
    [lindex $feeder 0] swapMaster [[ord::get_db] findMaster [lindex $masters 0]]
    [lindex $feeder 1] swapMaster [[ord::get_db] findMaster [lindex $masters 1]]
    if {$masters ne $sizes} {
      incr changed
    }
    puts $report [format "  %-32s %.3f ns, window %.3f to %.3f ns, target %.3f ns: delay and feeder %s to %s,\
      %.3f ns" [$inst getName] $arrival $low $high $target $sizes $masters $value]
  }
  return $changed
}
