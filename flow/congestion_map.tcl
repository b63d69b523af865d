set design $::env(DESIGN)
set stage [expr {[info exists ::env(CONGESTION_STAGE)] ? $::env(CONGESTION_STAGE) : "route"}]
set database [expr {[info exists ::env(CONGESTION_DB)] ? $::env(CONGESTION_DB) : "$::env(BUILD)/$stage/$design.odb"}]
set out [expr {[info exists ::env(CONGESTION_OUT)] ? $::env(CONGESTION_OUT) : "$::env(BUILD)/congestion/$stage"}]
file mkdir $out

# The drawing session, which has CONGESTION_IMAGE, marks on the stage's DEF the edges over capacity that the
# router's session wrote before it
if {[info exists ::env(CONGESTION_IMAGE)]} {
  # LAYOUT
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_def [expr {[info exists ::env(CONGESTION_DEF)] ? $::env(CONGESTION_DEF) : "$::env(BUILD)/$stage/$design.def"}]
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set unit [$block getDbUnitsPerMicron]

  # Signal wires are taken off in this session, so that only the marks show on the metal layers
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # MARKS
  # Each layer's marks are the special wires of a net of their own, which save_image draws in the layer's colour.
  # A gcell is under three pixels wide at this size, so marks stand on cells of three by three gcells, and each
  # layer takes its own quarter of the cell, so that layers over capacity at one place stay apart.
  proc mark {layer x1 y1 x2 y2} {
    global marks
    if {![dict exists $marks $layer]} {
      set net [odb::dbNet_create [ord::get_db_block] "overflow_$layer"]
      $net setSpecial
      dict set marks $layer [odb::dbSWire_create $net ROUTED]
    }
    odb::dbSBox_create [dict get $marks $layer] [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
  }

  set layers {}
  set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  for {set level $lowest} {$level <= $highest} {incr level} {
    lappend layers [[$tech findRoutingLayer $level] getName]
  }
  set marks [dict create]
  set drawn [dict create]
  set handle [open $out/overflow.txt]
  while {[gets $handle line] >= 0} {
    lassign $line layer x1 y1 x2 y2
    set cell [expr {3 * ($x2 - $x1)}]
    set half [expr {$cell / 2}]
    set quarter [lsearch $layers $layer]
    set x [expr {$x1 / $cell * $cell + $quarter % 2 * $half}]
    set y [expr {$y1 / $cell * $cell + $quarter / 2 * $half}]
    if {![dict exists $drawn "$layer $x $y"]} {
      dict set drawn "$layer $x $y" 1
      mark $layer $x $y [expr {$x + $half}] [expr {$y + $half}]
    }
  }
  close $handle

  # LEGEND
  # Save_image draws no labels, so the key is one patch a layer, from the lowest layer at the left, in the
  # south-west corner of the core where no memory stands
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + 40 * $unit}]
  set y [expr {[$core yMin] + 30 * $unit}]
  foreach layer $layers {
    mark $layer $x $y [expr {$x + 24 * $unit}] [expr {$y + 24 * $unit}]
    set x [expr {$x + 140 * $unit}]
  }

  # IMAGE
  # Shapes of a few pixels are drawn only in the detailed view
  set options {}
  foreach {control value} {
    Nets/Clock false
    Nets/Power false
    Nets/Ground false
    "Instances/StdCells/*" false
    "Instances/Physical/*" false
    "Misc/Instances/*" false
    "Misc/Detailed view" true
    "Misc/Regions" false
    "Blockages/*" false
  } {
    lappend options -display_option [list $control $value]
  }
  save_image -width 1000 {*}$options $::env(CONGESTION_IMAGE)
  exit
}

# DESIGN
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

set layers {}
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
for {set level $lowest} {$level <= $highest} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}

# GLOBAL ROUTE
# Each global route leaves its capacity and usage by layer in the gcell grid, and detailed routing clears them.
# A database without them gets a new global route of its placement, with the wires taken off in this session
# only, and the tables then describe that route rather than the stage's own.
# A placed database has no gcell grid until its first global route.
set grid [$block getGCellGrid]
set stored 0
if {$grid ne "NULL"} {
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  for {set i 0} {$i < [llength $xs] && !$stored} {incr i} {
    for {set j 0} {$j < [llength $ys]} {incr j} {
      if {[$grid getUsage [lindex $layers 0] $i $j] > 0} {
        set stored 1
        break
      }
    }
  }
}
if {$stored} {
  set source "the last global route saved with $database"
} else {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $out/congestion.rpt -verbose
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set source "a new global route of the placement in $database"
}
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]

# REGIONS
# The banks' signal pins lie on the bottom edge of their LEF view, so a mirrored bank faces up. The east column
# starts at the curves and the FIFO, since the grid memory stands in the north band.
set banks {}
set column_x [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match u_bank* [$inst getName]]} {
    set pins_below [expr {[$inst getOrient] in {R0 MY}}]
    lappend banks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pins_below]
  } elseif {![string match u_grid_mem* [$inst getName]]} {
    set column_x [expr {min($column_x, [$box xMin])}]
  }
}
set halo [expr {round($::env(MACRO_HALO) * $unit)}]
set halo_pins [expr {round($::env(MACRO_HALO_PINS) * $unit)}]
set rows {}
foreach bank [lsort -integer -index 1 $banks] {
  lassign $bank x1 y1 x2 y2 pins_below
  set below [expr {$pins_below ? $halo_pins : $halo}]
  set above [expr {$pins_below ? $halo : $halo_pins}]
  dict lappend rows $y1 [list $x1 $x2]
  dict set bands $y1 [list [expr {$y1 - $below}] [expr {$y2 + $above}]]
}
set row_names [dict create]
foreach y [dict keys $rows] name {"south bank row" "north bank row"} {
  dict set row_names $y $name
}

set reach [expr {$::env(PORT_BUFFER_REACH) * $unit}]
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  lappend ports [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}

proc region {x1 y1 x2 y2} {
  set x [expr {($x1 + $x2) / 2}]
  set y [expr {($y1 + $y2) / 2}]
  foreach box $::ports {
    lassign $box left bottom right top
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return "pin edges"
    }
  }
  if {$x >= $::column_x} {
    return "east memory column"
  }
  set south 1
  dict for {row spans} $::rows {
    lassign [dict get $::bands $row] bottom top
    if {$y > $top} {
      set south 0
      continue
    }
    if {$y < $bottom} {
      return [expr {$south ? "south band" : "spine"}]
    }
    set name [dict get $::row_names $row]
    set spans [lsort -integer -index 0 $spans]
    if {$x < [lindex $spans 0 0]} {
      return "west keep-out, $name"
    }
    if {$x > [lindex $spans end 1]} {
      return "gap to the east column, $name"
    }
    # A gcell that reaches into a channel counts with the channel
    foreach span $spans {
      if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
        return "over the banks and their halos, $name"
      }
    }
    return "channels between banks, $name"
  }
  return "north band"
}

# EDGES OVER CAPACITY
# The usage of a gcell on a layer counts the tracks that the layer's adjustment holds back, so usage over
# capacity is an edge over its adjusted capacity. The congestion report counts an edge once for its direction,
# however many of that direction's layers are over.
set handle [open $out/overflow.txt w]
set layer_edges [dict create]
set layer_tracks [dict create]
set layer_capacity [dict create]
set layer_usage [dict create]
set region_edges [dict create]
set direction_edges [dict create]
foreach layer $layers {
  set name [$layer getName]
  set direction [$layer getDirection]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set capacity [$grid getCapacity $layer $i $j]
      set usage [$grid getUsage $layer $i $j]
      dict incr layer_capacity $name [expr {round($capacity)}]
      dict incr layer_usage $name [expr {round($usage)}]
      if {$usage <= $capacity} {
        continue
      }
      set x1 [lindex $xs $i]
      set y1 [lindex $ys $j]
      set x2 [lindex $xs [expr {$i + 1}]]
      set y2 [lindex $ys [expr {$j + 1}]]
      set where [region $x1 $y1 $x2 $y2]
      set over [expr {round($usage - $capacity)}]
      puts $handle [list $name $x1 $y1 $x2 $y2 $over $where]
      dict incr layer_edges $name
      dict incr layer_tracks $name $over
      dict incr region_edges "$where|$name"
      dict incr region_edges "$where|tracks" $over
      if {![dict exists $direction_edges "$direction $i $j"]} {
        dict set direction_edges "$direction $i $j" 1
        dict incr region_edges "$where|edges"
      }
    }
  }
}
close $handle

# TABLES
set order {"pin edges" "north band" "channels between banks, north bank row" "west keep-out, north bank row"
  "gap to the east column, north bank row" "over the banks and their halos, north bank row" "spine"
  "channels between banks, south bank row" "west keep-out, south bank row" "gap to the east column, south bank row"
  "over the banks and their halos, south bank row" "south band" "east memory column"}
set names [lmap layer $layers { $layer getName }]
set handle [open $out/congestion.txt w]
puts $handle "Gcell edges over their adjusted capacity, from $source"
puts $handle ""
puts $handle [format "%-50s %7s %s %7s" region edges [join [lmap name $names { format %7s $name }] " "] tracks]
foreach where $order {
  set line [format "%-50s %7d" $where [expr {[dict exists $region_edges "$where|edges"] ? \
    [dict get $region_edges "$where|edges"] : 0}]]
  foreach name $names {
    append line [format " %7d" [expr {[dict exists $region_edges "$where|$name"] ? \
      [dict get $region_edges "$where|$name"] : 0}]]
  }
  append line [format " %7d" [expr {[dict exists $region_edges "$where|tracks"] ? \
    [dict get $region_edges "$where|tracks"] : 0}]]
  puts $handle $line
}
set line [format "%-50s %7d" total [dict size $direction_edges]]
set tracks 0
foreach name $names {
  append line [format " %7d" [expr {[dict exists $layer_edges $name] ? [dict get $layer_edges $name] : 0}]]
  incr tracks [expr {[dict exists $layer_tracks $name] ? [dict get $layer_tracks $name] : 0}]
}
puts $handle [format "%s %7d" $line $tracks]

puts $handle ""
puts $handle "Usage by layer, with the held-back tracks counted as used"
puts $handle ""
puts $handle [format "%-8s %10s %10s %7s %12s %12s" layer capacity usage share "edges over" "tracks over"]
foreach name $names {
  set capacity [dict get $layer_capacity $name]
  set usage [dict get $layer_usage $name]
  puts $handle [format "%-8s %10d %10d %6.1f%% %12d %12d" $name $capacity $usage \
    [expr {100.0 * $usage / max($capacity, 1)}] \
    [expr {[dict exists $layer_edges $name] ? [dict get $layer_edges $name] : 0}] \
    [expr {[dict exists $layer_tracks $name] ? [dict get $layer_tracks $name] : 0}]]
}

# WORST EDGES
# The router's markers of the same global route name the nets on each edge
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  set worst {}
  foreach kind [$category getMarkerCategories] {
    foreach marker [$kind getMarkers] {
      regexp {congestion:(\d+)} [$marker getComment] -> over
      lappend worst [list $over [$kind getName] $marker]
    }
  }
  puts $handle ""
  puts $handle "Worst edges of the router's congestion markers, with the nets on them"
  foreach item [lrange [lsort -integer -decreasing -index 0 $worst] 0 19] {
    lassign $item over kind marker
    set box [$marker getBBox]
    puts $handle ""
    puts $handle [format "%s at (%.1f, %.1f) um, %s, %s" $kind \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}] \
      [region [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$marker getComment]]
    puts $handle "  [lsort [lmap net [$marker getSources] { $net getName }]]"
  }
}
close $handle
puts "congestion map: [dict size $direction_edges] gcell edges over their adjusted capacity, from $source"
