set block [ord::get_db_block]
set scene [lindex $::env(MODES) 0]_[lindex $::env(CORNERS) 0]
source flow/clock_taps.tcl

# GATED SUBTREES INTO THE SKEW WINDOW
# The gated subtrees come out later on global routes than the tree builder's estimate, and the memories already
# open each tree's window. A clock gate whose registers end after the window moves its clock pin to the free clock
# net nearby whose arrival takes that much off, where its enable keeps the time.
proc gate_registers {inst} {
  set found {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set load [$term getInst]
      if {[regexp {^sg13g2_buf_} [[$load getMaster] getName]]} {
        lappend nets [[$load findITerm X] getNet]
      } elseif {[[$term getMTerm] getName] eq "CLK"} {
        lappend found $term
      }
    }
  }
  return $found
}

set firsts [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[string match *_CLK [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
      lassign [rising_arrival [pin_of $term] $scene] clock arrival
      if {$clock ne "" && (![dict exists $firsts $clock] || $arrival < [dict get $firsts $clock])} {
        dict set firsts $clock $arrival
      }
    }
  }
}
set reach [expr {$::env(GATE_TAP_REACH) * [$block getDbUnitsPerMicron]}]
set taps [free_taps $scene]
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set moved 0
foreach inst $gates {
  set term [$inst findITerm CLK]
  lassign [rising_arrival [pin_of $term] $scene] clock gate_arrival
  if {$clock eq "" || ![dict exists $firsts $clock]} {
    continue
  }
  set registers [gate_registers $inst]
  if {![llength $registers]} {
    continue
  }
  set latest [tcl::mathfunc::max {*}[lmap register $registers {lindex [rising_arrival [pin_of $register] $scene] 1}]]
  set pull [expr {$latest - ([dict get $firsts $clock] + $::env(CLOCK_WINDOW))}]
  if {$pull <= 0} {
    continue
  }
  set path [lindex [find_timing_paths -to [get_pins "[string map {\\ {}} [$inst getName]]/GATE"] -scenes $scene \
    -path_delay max -group_path_count 1] 0]
  set enable_slack [expr {$path eq "" ? 1e9 : [sta::time_sta_ui [$path slack]]}]
  set pull [expr {min($pull, $enable_slack - $::env(SETUP_MARGIN))}]
  if {$pull < 0.03} {
    continue
  }
  set target [expr {$gate_arrival - $pull}]
  set box [$term getBBox]
  set gx [expr {([$box xMin] + [$box xMax]) / 2}]
  set gy [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach tap $taps {
    lassign $tap net tap_clock tap_arrival x y
    if {$tap_clock ne $clock || $net eq [$term getNet] || [llength [$net getITerms]] > 8 || $tap_arrival > $target
        || $tap_arrival < $target - $::env(GATE_TAP_SPAN) || abs($x - $gx) + abs($y - $gy) > $reach} {
      continue
    }
    # The wire to the gate adds a little: take the latest tap that is not later than the target, and none that
    # would take the registers out of the window at its other end
    if {$best eq "" || $tap_arrival > [lindex $best 0]} {
      set best [list $tap_arrival $net]
    }
  }
  if {$best eq ""} {
    puts [format "clock gate %s: registers end at %.3f ns, %.3f ns to pull, no tap within reach" [$inst getName] \
      $latest $pull]
    continue
  }
  set old_net [$term getNet]
  $term disconnect
  $term connect [lindex $best 1]
  if {[llength [$old_net getITerms]] == 1} {
    set orphan [driver_of $old_net]
    set orphan_input [buffer_input [$orphan getInst]]
    if {$orphan_input ne "NULL"} {
      $orphan_input disconnect
      $orphan disconnect
      odb::dbInst_destroy [$orphan getInst]
      set taps [lsearch -all -inline -not -index 0 -exact $taps $old_net]
      odb::dbNet_destroy $old_net
    }
  }
  incr moved
  puts [format "clock gate %s: registers end at %.3f ns, clock pin %.3f ns moved to %s (%.3f ns)" [$inst getName] \
    $latest $gate_arrival [[lindex $best 1] getName] [lindex $best 0]]
}
puts "skew window: $moved clock gates moved to earlier clock nets"
