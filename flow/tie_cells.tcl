# Pins split in two along the wider side of their box until each part fits one cell
proc split_by_place {pins fanout} {
  if {[llength $pins] <= $fanout} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index 0 [lmap pin $pins { list [lindex [$pin getAvgXY] $axis] $pin }]]
  set parts [expr {([llength $pins] + $fanout - 1) / $fanout}]
  set first [expr {round(double([llength $pins]) * ($parts / 2) / $parts)}]
  concat [split_by_place [lmap item [lrange $sorted 0 [expr {$first - 1}]] { lindex $item 1 }] $fanout] \
    [split_by_place [lmap item [lrange $sorted $first end] { lindex $item 1 }] $fanout]
}

# TIE CELLS
# Synthesis ties all constant inputs to one cell. Every IHP flop has a reset pin, so the registers without a reset
# hang thousands of reset pins on that net, which placement would otherwise rebuild as long buffer chains. The
# tie nets are held whole through global placement, and their loads are then grouped by place, each group with a
# tie cell of its own at its centre.
proc hold_tie_nets {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach {cell pin} $::env(TIE_CELLS) {
      if {[[$inst getMaster] getName] eq $cell} {
        [[$inst findITerm $pin] getNet] setDoNotTouch 1
      }
    }
  }
}

proc split_tie_nets {} {
  set block [ord::get_db_block]
  foreach {cell pin} $::env(TIE_CELLS) {
    set master [[ord::get_db] findMaster $cell]
    set loads {}
    set removed 0
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} {
        continue
      }
      set net [[$inst findITerm $pin] getNet]
      $net setDoNotTouch 0
      # Each port on the net (the scan outputs of the RTL's stand-in) gets a tie of its own beside it, which the
      # scan stitch later takes away
      foreach port [$net getBTerms] {
        set port_tie [odb::dbInst_create $block $master "tie_[$port getName]"]
        set port_net [odb::dbNet_create $block "tie_net_[$port getName]"]
        [$port_tie findITerm $pin] connect $port_net
        $port disconnect
        $port connect $port_net
        set box [$port getBBox]
        $port_tie setLocation [$box xMin] [$box yMin]
        $port_tie setPlacementStatus PLACED
      }
      foreach term [$net getITerms] {
        if {[$term getInst] ne $inst} {
          lappend loads $term
          $term disconnect
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set index 0
    if {![llength $loads]} {
      continue
    }
    foreach group [split_by_place $loads $::env(TIE_FANOUT)] {
      incr index
      # A net never takes its cell's name, which the sign-off's parasitics check would read as the cell
      set tie [odb::dbInst_create $block $master "tie_${pin}_$index"]
      set net [odb::dbNet_create $block "tie_${pin}_net_$index"]
      [$tie findITerm $pin] connect $net
      set x 0
      set y 0
      foreach term $group {
        $term connect $net
        lassign [$term getAvgXY] found term_x term_y
        set x [expr {$x + $term_x}]
        set y [expr {$y + $term_y}]
      }
      $tie setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $tie setPlacementStatus PLACED
    }
    puts "tie cells: $removed $cell cells with [llength $loads] loads replaced by $index"
  }
}
