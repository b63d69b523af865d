set block [ord::get_db_block]

# CLOCK GATES
# Each gate is placed at the centre of the clock pins that it drives, so that it roots its registers' subtree where
# they are and the tree above reaches it as one sink there. Detailed placement legalizes it, and repair buffers
# its enable, which is timed against the gate's early clock.
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set x 0
  set y 0
  set count 0
  foreach term [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$term getIoType] ne "INPUT"} {
      continue
    }
    lassign [$term getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr count
  }
  if {!$count} {
    error "clock roots: [$inst getName] clocks nothing"
  }
  lassign [$inst getLocation] old_x old_y
  set x [expr {$x / $count - [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y / $count - [[$inst getMaster] getHeight] / 2}]
  set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts [format "clock gates: %d placed at the centre of their registers, moved by %.0f um on average" $moved \
  [expr {$moved ? $distance / $moved / [$block getDbUnitsPerMicron] : 0}]]

# CLOCK ROOTS
# The mux at the root of each functional clock is placed at the centre of the pins that it clocks, so that its
# tree starts where the sinks are. The port's wire to it is buffered along the way by the tree builder.
foreach port $::env(CLOCK_ROOT_PORTS) {
  set net [[$block findBTerm $port] getNet]
  set roots {}
  foreach term [$net getITerms] {
    if {[string match sg13g2_mux2_* [[[$term getInst] getMaster] getName]]} {
      lappend roots [$term getInst]
    }
  }
  if {[llength $roots] != 1} {
    error "clock roots: $port reaches [llength $roots] muxes"
  }
  set root [lindex $roots 0]
  set x 0
  set y 0
  set count 0
  foreach term [[[$root findITerm X] getNet] getITerms] {
    if {[$term getIoType] ne "INPUT"} {
      continue
    }
    lassign [$term getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts [format "clock root %s: %s at %.1f %.1f um, the centre of %d pins" $port [$root getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] $count]
}
