set out $::env(ECO_ROUTE_OUT)
set reports [file dirname $out]
file mkdir $reports

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
source flow/hooks.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# NETS TO ROUTE
set handle [open $::env(ECO_ROUTE_NETS)]
set names [lsort -unique [regexp -all -inline {\S+} [read $handle]]]
close $handle
if {![llength $names]} {
  error "eco route: no nets in $::env(ECO_ROUTE_NETS)"
}
set routed {}
set listed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: net $name is not in $::env(ECO_ROUTE_DEF)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco route: net $name is a supply or special net"
  }
  # Leftover wiring goes, so that the net is routed whole
  if {[$net getWire] ne "NULL"} {
    puts "eco route: net $name had wiring, removed"
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $net
  dict set listed $name 1
}

# HELD NETS
# Every other net becomes special, its wiring turned into special boxes of exactly the same shapes, so that the
# router takes it as fixed. Regular wires that stay regular may be moved by the router to make way.
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set held_nets {}
set held_boxes 0
set split 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special_wire $via {*}[$shape getViaXY] NONE
      } else {
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
        set layer [$shape getTechLayer]
        # The DEF writer stops on a special box that is odd in both directions, since no path of whole units
        # draws it. Two boxes one unit shorter, overlapping, cover exactly the same area.
        if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
          odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 [expr {$y2 - 1}] NONE
          odb::dbSBox_create $special_wire $layer $x1 [expr {$y1 + 1}] $x2 $y2 NONE
          incr split
        } else {
          odb::dbSBox_create $special_wire $layer $x1 $y1 $x2 $y2 NONE
        }
      }
      incr held_boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco route: [llength $routed] nets to route, $held nets held with $held_boxes shapes ($split split in two)"

# Shape count and checksum of each special net's wiring, to show afterwards that routing moved none of it
proc special_wiring {block} {
  set sums {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    set count 0
    set sum 0
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        set sum [zlib crc32 "$layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]" $sum]
        incr count
      }
    }
    dict set sums [$net getName] "$count $sum"
  }
  return $sums
}
set held_before [special_wiring $block]
set cells_before [llength [$block getInsts]]

# LAYERS AND TRACKS
# The DEF carries the floorplan's tracks. The layer adjustments are route.tcl's, so that the changed nets see the
# same capacities as the rest did.
set lowest $::env(MIN_ROUTING_LAYER)
set highest $::env(MAX_ROUTING_LAYER)
set levels {}
for {set level 1} {$level <= [[$tech findLayer $highest] getRoutingLevel]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  if {[$block findTrackGrid $layer] eq "NULL"} {
    error "eco route: no tracks on [$layer getName] in $::env(ECO_ROUTE_DEF)"
  }
  if {$level >= [[$tech findLayer $lowest] getRoutingLevel]} {
    lappend levels [$layer getName]
  }
}
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# TOP LAYERS
# Each top layer is tried in turn, and the first that routes clean is kept. A change that stays below Metal4
# leaves the upper masks as they are.
set tops $highest
if {[info exists ::env(ECO_ROUTE_TOP_LAYERS)]} {
  set tops $::env(ECO_ROUTE_TOP_LAYERS)
}
foreach top $tops {
  if {[lsearch -exact $levels $top] < 1} {
    error "eco route: top layer $top is not above $lowest within $lowest-$highest"
  }
}

# CHECKS
proc router_violations {path} {
  if {![file exists $path]} {
    return "no report"
  }
  set handle [open $path]
  set count [regexp -all -line -nocase {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

proc antenna_nets {nets} {
  set failing {}
  foreach net $nets {
    if {[check_antennas -net [$net getName]] > 0} {
      lappend failing $net
    }
  }
  return $failing
}

# Pins that their net's wiring does not touch on the pin's own layer
proc unrouted_pins {nets} {
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  set unrouted {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      lappend unrouted "[$net getName] (no wiring)"
      continue
    }
    set metal {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          dict lappend metal [[$box getTechLayer] getName] [list [expr {[$box xMin] + $x}] \
            [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
      } else {
        dict lappend metal [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax]]
      }
    }
    set pins {}
    foreach term [$net getITerms] {
      set transform [[$term getInst] getTransform]
      set boxes {}
      foreach pin [[$term getMTerm] getMPins] {
        foreach box [$pin getGeometry] {
          set rect [$box getBox]
          $transform apply $rect
          lappend boxes [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      lappend pins "[[$term getInst] getName]/[[$term getMTerm] getName]" $boxes
    }
    foreach term [$net getBTerms] {
      set boxes {}
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [$term getName] $boxes
    }
    foreach {pin boxes} $pins {
      set touched 0
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {[dict exists $metal $layer]} {
          foreach rect [dict get $metal $layer] {
            lassign $rect u1 v1 u2 v2
            if {$u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
              set touched 1
              break
            }
          }
        }
        if {$touched} {
          break
        }
      }
      if {!$touched} {
        lappend unrouted "[$net getName] ($pin)"
      }
    }
  }
  return $unrouted
}

# PIN ACCESS
# A spare pin that was open can lie under held wiring that leaves the router no way onto it. If detailed routing
# stops for that, the held nets whose shapes come within the margin of such a pin are routed again with the
# listed ones. Clock nets stay held, since their wiring sets the tree's latencies.
set access_boxes {}
if {[info exists ::env(ECO_ROUTE_PINS)]} {
  set margin [expr {round($::env(ECO_ROUTE_ACCESS_MARGIN) * [$block getDbUnitsPerMicron])}]
  set handle [open $::env(ECO_ROUTE_PINS)]
  foreach {inst_name pin_name} [regexp -all -inline {\S+} [read $handle]] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "eco route: no pin $inst_name/$pin_name"
    }
    set transform [$inst getTransform]
    foreach pin [[[$inst findITerm $pin_name] getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        set rect [$box getBox]
        $transform apply $rect
        lappend access_boxes [list [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
          [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
      }
    }
  }
  close $handle
}

proc free_neighbours {} {
  set freed {}
  foreach net $::held_nets {
    if {![$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set near 0
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        # Only the pin's layer, the first cut and the layer above shut a pin in
        if {[$box isVia]} {
          set via [$box getTechVia]
          set level [expr {$via eq "NULL" ? 0 : [[$via getBottomLayer] getRoutingLevel]}]
        } else {
          set level [[$box getTechLayer] getRoutingLevel]
        }
        if {$level < 1 || $level > 2 || ([$box isVia] && $level > 1)} {
          continue
        }
        foreach area $::access_boxes {
          lassign $area x1 y1 x2 y2
          if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      foreach special_wire [$net getSWires] {
        odb::dbSWire_destroy $special_wire
      }
      $net clearSpecial
      lappend ::routed $net
      lappend freed [$net getName]
    }
  }
  return $freed
}

# ROUTE
set freed {}
set attempts {}
set violations "no route"
set failing {}
set unrouted {}
foreach top $tops {
  foreach net $routed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # GLOBAL ROUTE
  file delete $reports/congestion.rpt
  set_routing_layers -signal $lowest-$top
  if {[catch {global_route -congestion_report_file $reports/congestion.rpt -verbose} message]} {
    puts "eco route: global route up to $top failed: $message"
    lappend attempts "top $top: global route failed"
    set violations "no route"
    continue
  }

  # DETAILED ROUTE
  file delete $reports/drc.rpt
  set route_args [list -output_drc $reports/drc.rpt -bottom_routing_layer $lowest -top_routing_layer $top]
  run_hook eco_route_detail
  if {[catch {detailed_route {*}$route_args} message]} {
    if {[llength $freed] || ![llength $access_boxes]} {
      error $message
    }
    set freed [free_neighbours]
    puts "eco route: detailed route stopped ($message); [llength $freed] held nets near the changed pins are\
      routed again: [join $freed {, }]"
    lappend attempts "top $top: [llength $freed] held nets near the changed pins freed"
    foreach net $routed {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -congestion_report_file $reports/congestion.rpt -verbose
    file delete $reports/drc.rpt
    detailed_route {*}$route_args
  }
  set failing [antenna_nets $routed]
  puts "eco route: up to $top, [llength $failing] routed nets with antenna violations"

  # LAYER CHANGES
  # A net that still breaks the antenna rule is routed again with its lowest layer raised a level at a time, so
  # that its long runs climb away from the gates' layers. A diode is no choice, because it is a new cell.
  foreach layer [lrange $levels 1 [expr {[lsearch -exact $levels $top] - 1}]] {
    if {![llength $failing]} {
      break
    }
    global_route -start_incremental
    foreach net $failing {
      odb::dbWire_destroy [$net getWire]
    }
    set_routing_layers -signal $layer-$top
    global_route -end_incremental
    file delete $reports/drc.rpt
    set route_args [list -output_drc $reports/drc.rpt -bottom_routing_layer $layer -top_routing_layer $top]
    run_hook eco_route_detail
    detailed_route {*}$route_args
    set failing [antenna_nets $routed]
    puts "eco route: up to $top from $layer, [llength $failing] routed nets with antenna violations"
  }

  set violations [router_violations $reports/drc.rpt]
  set unrouted [unrouted_pins $routed]
  lappend attempts "top $top: router violations $violations, antenna nets [llength $failing],\
    unrouted pins [llength $unrouted]"
  if {$violations eq "0" && ![llength $failing] && ![llength $unrouted]} {
    break
  }
}
check_antennas -report_file $reports/antenna.rpt

# HELD WIRING AND CELLS
set moved {}
dict for {name sum} [special_wiring $block] {
  if {![dict exists $held_before $name] || [dict get $held_before $name] ne $sum} {
    lappend moved $name
  }
}
set cells_after [llength [$block getInsts]]

# SAVE
# The splice takes the nets routed here, those freed for pin access among them
write_def $out
set handle [open $reports/routed_nets.txt w]
puts $handle [join [lmap net $routed { $net getName }] \n]
close $handle

# RESULT
set handle [open $reports/eco_route.txt w]
puts $handle [join $attempts \n]
puts $handle "routed nets [llength $routed]"
puts $handle "held nets [expr {$held - [llength $freed]}]"
puts $handle "held nets freed for pin access [llength $freed]"
puts $handle "top layer $top"
puts $handle "router violations $violations"
puts $handle "routed nets with antenna violations [llength $failing]"
puts $handle "unrouted pins [llength $unrouted]"
puts $handle "held nets whose wiring moved [llength $moved]"
puts $handle "cells before $cells_before after $cells_after"
foreach net $failing {
  puts $handle "antenna [$net getName]"
}
foreach pin $unrouted {
  puts $handle "unrouted $pin"
}
foreach name $moved {
  puts $handle "moved $name"
}
close $handle
if {$violations ne "0" || [llength $failing] || [llength $unrouted] || [llength $moved] || \
  $cells_after != $cells_before} {
  error "eco route: failed, see $reports/eco_route.txt"
}
puts "eco route: [llength $routed] nets routed up to $top, [expr {$held - [llength $freed]}] nets held unchanged"
