set block [ord::get_db_block]
set scene [lindex $::env(MODES) 0]_[lindex $::env(CORNERS) 0]

source flow/clock_taps.tcl

# MEMORY CLOCK LEADS
# Each single-port memory clock pin is driven by a buffer of its own beside the memory, hung on the free clock net
# of its domain that brings the pin closest to the lead ahead of the earliest register that takes its read data.
# The DOUT registers keep their places in the tree. A level up the tree is too coarse a step for that.
set lead $::env(MEMORY_CLOCK_LEAD)
set reach [expr {$::env(MEMORY_TAP_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
set taps [free_taps $scene]
set memories {}
foreach inst [$block getInsts] {
  if {$lead > 0 && [string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    lappend memories $inst
  }
}
foreach inst $memories {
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
  if {$arrival <= $target + 0.03} {
    puts [format "memory clock %s/A_CLK: DOUT registers from %.3f, arrival %.3f ns (target %.3f), kept" \
      [$inst getName] $earliest $arrival $target]
    continue
  }

  # The new buffer stands at the pin; taps within reach are tried from the one whose arrival plus a buffer's
  # delay comes closest to the target
  set name [string map {[ _ ] _ . _ \\ {}} [$inst getName]]_lead
  set old_net [$term getNet]
  set buffer [insert_buffer -buffer_cell $::env(MEMORY_LEAD_BUFFER) -load_pins [list $pin] -buffer_name $name \
    -net_name $name]
  set buffer [[ord::get_db_block] findInst [get_full_name $buffer]]
  set input [$buffer findITerm A]
  set box [$term getBBox]
  set mx [expr {([$box xMin] + [$box xMax]) / 2}]
  set my [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach tap $taps {
    lassign $tap net tap_clock tap_arrival x y
    if {$tap_clock ne $clock || $net eq $old_net || [llength [$net getITerms]] > 8} {
      continue
    }
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$distance > $reach} {
      continue
    }
    lappend ranked [list [expr {abs($tap_arrival + 0.15 - $target)}] $net $tap_arrival]
  }
  set best {}
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 11] {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set value [lindex [rising_arrival $pin $scene] 1]
    if {$best eq "" || abs($value - $target) < abs([lindex $best 0] - $target)} {
      set best [list $value $net]
    }
    if {abs($value - $target) < 0.03} {
      break
    }
  }
  if {$best eq "" || abs([lindex $best 0] - $target) >= abs($start - $target)} {
    # No tap does better than the memory's own leaf: the buffer goes again
    set buffer_net [$term getNet]
    $term disconnect
    $term connect $old_net
    $input disconnect
    [$buffer findITerm X] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffer_net
    estimate_parasitics -placement
    set arrival [lindex [rising_arrival $pin $scene] 1]
    puts [format "memory clock %s/A_CLK: DOUT registers from %.3f, arrival %.3f -> %.3f ns (target %.3f), no tap within reach" \
      [$inst getName] $earliest $start $arrival $target]
    continue
  }
  $input disconnect
  $input connect [lindex $best 1]
  # Where no tap within reach is early enough, an earlier one with a second buffer in front comes closer
  if {[lindex $best 0] > $target + 0.08} {
    set second [insert_buffer -buffer_cell $::env(MEMORY_LEAD_BUFFER) -load_pins [list [pin_of $input]] \
      -buffer_name ${name}_second -net_name ${name}_second]
    set second [[ord::get_db_block] findInst [get_full_name $second]]
    set second_input [$second findITerm A]
    set kept [lindex $best 1]
    foreach candidate [lsort -real -index 0 [lmap item $ranked {
        list [expr {abs([lindex $item 2] + 0.3 - $target)}] [lindex $item 1] [lindex $item 2]}]] {
      set net [lindex $candidate 1]
      if {[llength [$net getITerms]] > 8} {
        continue
      }
      $second_input disconnect
      $second_input connect $net
      estimate_parasitics -placement
      set value [lindex [rising_arrival $pin $scene] 1]
      if {abs($value - $target) < abs([lindex $best 0] - $target)} {
        set best [list $value $net]
      }
      if {abs($value - $target) < 0.05} {
        break
      }
    }
    $second_input disconnect
    $second_input connect [lindex $best 1]
    if {[lindex $best 1] eq $kept} {
      # The second buffer did not help: the first one takes the tap again
      set second_net [$input getNet]
      $input disconnect
      [$second findITerm X] disconnect
      $second_input disconnect
      odb::dbInst_destroy $second
      odb::dbNet_destroy $second_net
      $input connect $kept
    }
  }
  # The memory's old leaf net goes, and its driver with it where that drove nothing else
  if {[llength [$old_net getITerms]] == 1} {
    set orphan [driver_of $old_net]
    set orphan_input [buffer_input [$orphan getInst]]
    if {$orphan_input ne "NULL"} {
      $orphan_input disconnect
      $orphan disconnect
      odb::dbInst_destroy [$orphan getInst]
    }
    set taps [lsearch -all -inline -not -index 0 -exact $taps $old_net]
    odb::dbNet_destroy $old_net
  }
  estimate_parasitics -placement
  set arrival [lindex [rising_arrival $pin $scene] 1]
  puts [format "memory clock %s/A_CLK: DOUT registers from %.3f, arrival %.3f -> %.3f ns (target %.3f), tap %s" \
    [$inst getName] $earliest $start $arrival $target [[lindex $best 1] getName]]
}
