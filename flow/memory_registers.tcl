set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO_PINS) * $unit)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# OUTPUT REGISTERS
# Each memory output feeds one register. The registers stand in pin order on the rows just outside the halo of
# the pin edge, within the memory's width, and are held there with their nets untouched by repair, so that the
# wire to the logic follows the register
set held 0
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  set box [$memory getBBox]
  set registers {}
  set below 1
  foreach pin [$memory getITerms] {
    set net [$pin getNet]
    if {[$pin getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [$net getITerms] $pin]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      continue
    }
    $net setDoNotTouch 1
    set pin_box [$pin getBBox]
    lappend registers [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [[lindex $loads 0] getInst]]
    set below [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]}]
  }
  if {![llength $registers]} {
    continue
  }

  # Rows beside the pin edge, nearest first
  set slots {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set left [expr {max([$row_box xMin], [$box xMin])}]
    set right [expr {min([$row_box xMax], [$box xMax])}]
    if {$right <= $left} {
      continue
    }
    if {$below && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend slots [list [expr {[$box yMin] - [$row_box yMin]}] $row $left $right]
    } elseif {!$below && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend slots [list [expr {[$row_box yMin] - [$box yMax]}] $row $left $right]
    }
  }
  set slots [lsort -integer -index 0 $slots]

  set slot 0
  set from_right 0
  lassign [lindex $slots 0] distance row next right
  foreach entry [lsort -integer -index 0 $registers] {
    lassign $entry pin_x register
    set width [[$register getMaster] getWidth]
    # Each register stands under its pin, or as near to it as the row allows, else on the next row.
    # Registers that no longer fit at the right end fill the next row from its right end leftwards,
    # so that the last pins' registers share one row instead of taking a row each.
    while 1 {
      set origin [[$row getBBox] xMin]
      set x [expr {max($next, $pin_x - $width / 2)}]
      set x [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
      if {$from_right || $x + $width > $right} {
        set x [expr {$origin + (($right - $width - $origin) / $site_width) * $site_width}]
      }
      if {$x >= $next} {
        break
      }
      incr slot
      if {$slot >= [llength $slots]} {
        error "memory registers: no room beside [$memory getName]"
      }
      lassign [lindex $slots $slot] distance row next right
      set from_right 1
    }
    $register setOrient [$row getOrient]
    $register setLocation $x [[$row getBBox] yMin]
    $register setPlacementStatus FIRM
    if {$from_right} {
      set right $x
    } else {
      set next [expr {$x + $width}]
    }
    incr held
  }
}
puts "memory registers: $held held beside their memories"
