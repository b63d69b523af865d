set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set scene [lindex $::env(MODES) 0]_[lindex $::env(CORNERS) 0]

source flow/clock_taps.tcl

# MEMORY CLOCK LEADS
# A bank or curve read takes most of a clk_core cycle at the slow corner, so its memory clock pin leads the registers
# that take its read data. Each such memory gets a tap of its own beside it: one buffer whose net drives the memory
# clock pin and a delay stage, and below the stage one subtree that holds all the memory's DOUT registers. Only the
# stage and the subtree are apart from the memory's clock, so the constraints' derates count on them alone. The
# stage is the shortest of MEMORY_STAGES that gives the memory's reads MEMORY_READ_SLACK of setup slack on the tree's
# estimate, so each memory's lead follows its own access time. The DOUT registers then take the late end of the
# domain's spread: the tap hangs, through a delay buffer and a feeder beside the tree net, on the free clock net
# that brings them closest to MEMORY_DOUT_LATE after the latest other register. The other memories (the grid
# memory and the output FIFO) keep the tree's places.
set memories {}
foreach inst [$block getInsts] {
  foreach pattern $::env(MEMORY_LEAD_MACROS) {
    if {[string match $pattern [$inst getName]]} {
      lappend memories $inst
      break
    }
  }
}

# Worst setup slack of the paths into the given register data pins, in the scene given
proc worst_setup {pins scene} {
  set worst {}
  foreach path [find_timing_paths -scenes $scene -path_delay max -to $pins -group_path_count [llength $pins] \
      -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "memory clocks: no timed path into [llength $pins] DOUT registers"
  }
  return $worst
}

# A tree buffer left without loads goes, and so on up the tree
proc remove_empty_leaf {net} {
  set removed {}
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [buffer_input [$driver getInst]]
    if {$input eq "NULL"} {
      break
    }
    set upper [$input getNet]
    $input disconnect
    $driver disconnect
    odb::dbInst_destroy [$driver getInst]
    lappend removed $net
    odb::dbNet_destroy $net
    set net $upper
  }
  return $removed
}

# A new buffer and the net that it drives; the net takes a name of its own, since a netlist may not give a net and
# an instance the same name
proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

proc output_net {inst} {
  [$inst findITerm X] getNet
}

# The stage between the tap and the subtree: its cells in order, each beside the next, the last at the subtree
proc build_stage {name cells tap_net subtree_net x0 y0 x1 y1} {
  set count [llength $cells]
  set previous $tap_net
  set built {}
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index + 1) / $count}]
    set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
    set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    if {$index == $count - 1} {
      set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster [lindex $cells $index]] \
        ${name}_stage$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm X] connect $subtree_net
    } else {
      set inst [new_buffer [lindex $cells $index] ${name}_stage$index $x $y]
    }
    [$inst findITerm A] connect $previous
    set previous [output_net $inst]
    lappend built $inst
  }
  return $built
}

proc remove_stage {stage} {
  foreach inst [lreverse $stage] {
    set output [$inst findITerm X]
    set net [$output getNet]
    [$inst findITerm A] disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    if {![string match *_subtree [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

set late $::env(MEMORY_DOUT_LATE)
set aim $::env(MEMORY_READ_SLACK)
set reach [expr {$::env(MEMORY_TAP_REACH) * $unit}]
set stages $::env(MEMORY_STAGES)

# SUBTREES AND TAPS
# Each memory's DOUT registers leave their leaves, in groups of up to the kit's fanout along their row, each group
# on a buffer of its own below one subtree net. The tap stands at the memory clock pin, on the memory's old leaf
# until its net is chosen.
set built {}
foreach inst $memories {
  set term [$inst findITerm A_CLK]
  set pin [pin_of $term]
  lassign [rising_arrival $pin $scene] clock start
  set name [string map {[ _ ] _ . _ \\ {}} [$inst getName]]
  set registers {}
  foreach clock_pin [dout_clock_pins $inst] {
    set box [[$clock_pin getInst] getBBox]
    lappend registers [list [$box xMin] [$box yMin] $clock_pin]
  }
  set registers [lsort -integer -index 0 $registers]
  set count [llength $registers]
  if {!$count} {
    error "memory clocks: [$inst getName] has no DOUT register"
  }
  set groups [expr {($count + $::env(CTS_CLUSTER_SIZE) - 1) / $::env(CTS_CLUSTER_SIZE)}]
  set subtree [odb::dbNet_create $block ${name}_subtree]
  $subtree setSigType CLOCK
  set data_pins {}
  set sx 0
  set sy 0
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $registers [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 0]
      incr y [lindex $member 1]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set leaf [new_buffer $::env(MEMORY_LEAF_BUFFER) ${name}_leaf$group $x $y]
    [$leaf findITerm A] connect $subtree
    foreach member $members {
      set clock_pin [lindex $member 2]
      set old [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect [output_net $leaf]
      remove_empty_leaf $old
      lappend data_pins [get_pins "[[$clock_pin getInst] getName]/D"]
    }
    incr sx $x
    incr sy $y
  }
  set sx [expr {$sx / $groups}]
  set sy [expr {$sy / $groups}]
  set box [$term getBBox]
  set mx [expr {([$box xMin] + [$box xMax]) / 2}]
  set my [expr {([$box yMin] + [$box yMax]) / 2}]
  set old [$term getNet]
  set tap [new_buffer $::env(MEMORY_TAP_BUFFER) ${name}_tap $mx $sy]
  $term disconnect
  $term connect [output_net $tap]
  [$tap findITerm A] connect $old
  lappend built [list $inst $name $clock $start $tap $old $subtree $data_pins $registers $mx $my $sx $sy]
}

# REGISTER SPREAD
# The late end of the registers' spread at the slow corner, without the memories and the DOUT registers just moved
set moved [dict create]
foreach entry $built {
  foreach member [lindex $entry 8] {
    dict set moved [get_full_name [pin_of [lindex $member 2]]] 1
  }
}
set spread [dict create]
foreach clock [lsort -unique [lmap entry $built {lindex $entry 2}]] {
  set values {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[dict exists $moved [get_full_name $pin]] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [rising_arrival $pin $scene]
    if {[llength $arrival] && [lindex $arrival 0] eq $clock} {
      lappend values [lindex $arrival 1]
    }
  }
  if {![llength $values]} {
    error "memory clocks: no register arrival on $clock"
  }
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set spread $clock [list [lindex $values 0] $mean [lindex $values end]]
  puts [format "memory clocks: %s registers from %.3f to %.3f ns at %s, mean %.3f ns, 99%% by %.3f ns" $clock \
    [lindex $values 0] [lindex $values end] $scene $mean [lindex $values [expr {[llength $values] * 99 / 100}]]]
}

# Latest DOUT register arrival of a memory
proc dout_latest {registers scene} {
  set latest {}
  foreach member $registers {
    set value [lindex [rising_arrival [pin_of [lindex $member 2]] $scene] 1]
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  return $latest
}

# STAGES AND TAP NETS
set taps [free_taps $scene]
foreach entry $built {
  lassign $entry inst name clock start tap old subtree data_pins registers mx my sx sy
  set pin [pin_of [$inst findITerm A_CLK]]
  set tap_input [$tap findITerm A]

  # The stages are tried from the shortest until the reads meet their slack; the longest stays if none does, and
  # the reports show the read's slack
  foreach cells $stages {
    set stage [build_stage $name $cells [output_net $tap] $subtree $mx $sy $sx $sy]
    estimate_parasitics -placement
    set slack [worst_setup $data_pins $scene]
    if {$slack >= $aim || $cells eq [lindex $stages end]} {
      break
    }
    remove_stage $stage
  }

  # The DOUT registers come MEMORY_DOUT_LATE after the registers' late end, so the memory clock pin comes that
  # much less its lead and its DOUT registers' spread
  set arrival [lindex [rising_arrival $pin $scene] 1]
  set lead [expr {[dout_latest $registers $scene] - $arrival}]
  set target [expr {[lindex [dict get $spread $clock] 2] + $late - $lead}]

  # The tap hangs on a free clock net within reach through a delay buffer and a feeder beside that net's driver, so
  # that the long wire to the memory loads no other sinks. The delay buffer drives only the feeder, so that the
  # alignment on the routes can move the memory later by its size without slowing the long wire's transition.
  # Nets are tried from the one whose arrival plus the delays to the memory clock pin, as last measured, comes
  # closest to the target.
  set feeder [new_buffer $::env(MEMORY_FEED_BUFFER) ${name}_feed $mx $my]
  $tap_input disconnect
  $tap_input connect [output_net $feeder]
  set delay_buffer [new_buffer $::env(MEMORY_DELAY_BUFFER) ${name}_delay $mx $my]
  [$feeder findITerm A] connect [output_net $delay_buffer]
  set feeder_input [$delay_buffer findITerm A]
  set ranked {}
  foreach candidate $taps {
    lassign $candidate net tap_clock tap_arrival x y
    if {$tap_clock ne $clock || [llength [$net getITerms]] > 8} {
      continue
    }
    if {abs($x - $mx) + abs($y - $my) > $reach} {
      continue
    }
    lappend ranked [list $net $tap_arrival $x $y]
  }
  if {![llength $ranked]} {
    error "memory clocks: no free clock net of $clock within reach of [$inst getName]"
  }
  set delay 0.45
  set best {}
  set tried {}
  for {set attempt 0} {$attempt < 12} {incr attempt} {
    set next {}
    foreach candidate $ranked {
      lassign $candidate net tap_arrival x y
      if {$net in $tried} {
        continue
      }
      set error [expr {abs($tap_arrival + $delay - $target)}]
      if {$next eq "" || $error < [lindex $next 0]} {
        set next [list $error $net $tap_arrival $x $y]
      }
    }
    if {$next eq ""} {
      break
    }
    lassign $next error net tap_arrival x y
    lappend tried $net
    $feeder setLocation $x $y
    $delay_buffer setLocation $x $y
    $feeder_input disconnect
    $feeder_input connect $net
    estimate_parasitics -placement
    set value [lindex [rising_arrival $pin $scene] 1]
    set delay [expr {$value - $tap_arrival}]
    if {$best eq "" || abs($value - $target) < abs([lindex $best 0] - $target)} {
      set best [list $value $net $x $y]
    }
    if {abs($value - $target) < 0.02} {
      break
    }
  }
  lassign $best value net x y
  $feeder setLocation $x $y
  $delay_buffer setLocation $x $y
  $feeder_input disconnect
  $feeder_input connect $net

  # The delay buffer's size sets the last hundredths
  set sizes {}
  foreach delay_master $::env(MEMORY_DELAY_SIZES) {
    $delay_buffer swapMaster [[ord::get_db] findMaster $delay_master]
    estimate_parasitics -placement
    set value [lindex [rising_arrival $pin $scene] 1]
    lappend sizes [list [expr {abs($value - $target)}] $delay_master]
  }
  lassign [lindex [lsort -real -index 0 $sizes] 0] error delay_master
  $delay_buffer swapMaster [[ord::get_db] findMaster $delay_master]

  # The memory's old leaf goes where nothing else hangs on it
  set removed [remove_empty_leaf $old]
  set taps [lmap candidate $taps {
    if {[lindex $candidate 0] in $removed} continue
    set candidate
  }]

  estimate_parasitics -placement
  set arrival [lindex [rising_arrival $pin $scene] 1]
  set earliest {}
  foreach member $registers {
    set value [lindex [rising_arrival [pin_of [lindex $member 2]] $scene] 1]
    if {$earliest eq "" || $value < $earliest} {
      set earliest $value
    }
  }
  puts [format "memory clock %s/A_CLK: arrival %.3f -> %.3f ns (target %.3f), on %s through %s, stage %s,\
    %d DOUT registers from %.3f to %.3f ns, lead %+.3f ns, read slack %+.3f ns" [$inst getName] $start $arrival \
    $target [$net getName] $delay_master [join $cells +] [llength $registers] $earliest \
    [dout_latest $registers $scene] [expr {$earliest - $arrival}] [worst_setup $data_pins $scene]]
}
global_connect
estimate_parasitics -placement
