set block [ord::get_db_block]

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
