set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set pitch $::env(SPARE_PITCH)
set bank_master RM_IHPSG13_1P_512x32_c2_bm_bist

# KEEP-OUTS
# Every memory with its halo, the channels between neighbouring banks of a row with their mouths, and the spine
# between the two bank rows. All boxes are in microns.
proc micron_box {rect} {
  global unit
  list [expr {[$rect xMin] / double($unit)}] [expr {[$rect yMin] / double($unit)}] \
    [expr {[$rect xMax] / double($unit)}] [expr {[$rect yMax] / double($unit)}]
}

set keepouts {}
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [micron_box [$inst getBBox]] x1 y1 x2 y2
  lappend keepouts [list [expr {$x1 - $::env(MACRO_HALO)}] [expr {$y1 - $::env(MACRO_HALO_PINS)}] \
    [expr {$x2 + $::env(MACRO_HALO)}] [expr {$y2 + $::env(MACRO_HALO_PINS)}]]
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [list $x1 $y1 $x2 $y2]
  }
}
if {[llength $banks] != 8} {
  error "spare cells: [llength $banks] banks found, 8 expected"
}

set middle [expr {([tcl::mathfunc::min {*}[lmap bank $banks { lindex $bank 1 }]] + \
  [tcl::mathfunc::max {*}[lmap bank $banks { lindex $bank 3 }]]) / 2.0}]
set lower {}
set upper {}
foreach bank $banks {
  if {[lindex $bank 1] < $middle} {
    lappend lower $bank
  } else {
    lappend upper $bank
  }
}
set lower [lsort -real -index 0 $lower]
set upper [lsort -real -index 0 $upper]

set spine [list [expr {[lindex $lower 0 0] - $::env(MACRO_HALO)}] \
  [tcl::mathfunc::max {*}[lmap bank $lower { lindex $bank 3 }]] [expr {[lindex $lower end 2] + $::env(MACRO_HALO)}] \
  [tcl::mathfunc::min {*}[lmap bank $upper { lindex $bank 1 }]]]
lappend keepouts $spine
foreach row [list $lower $upper] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lappend keepouts [list [lindex $west 2] [expr {[lindex $west 1] - $::env(MACRO_HALO_PINS)}] \
      [lindex $east 0] [expr {[lindex $east 3] + $::env(MACRO_HALO_PINS)}]]
  }
}

# CLOCK DOMAINS
# Registers of each functional clock, found from its root mux through buffers and clock gates
set roots [dict create]
foreach port $::env(CLOCK_ROOT_PORTS) {
  set roots_of_port {}
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_mux2_* [[[$term getInst] getMaster] getName]]} {
      lappend roots_of_port [[[$term getInst] findITerm X] getNet]
    }
  }
  if {[llength $roots_of_port] != 1} {
    error "spare cells: $port reaches [llength $roots_of_port] root muxes"
  }
  dict set roots $port [lindex $roots_of_port 0]
}

set registers {}
dict for {port root} $roots {
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[$term getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_buf_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$term getMTerm] getName] eq "CLK"} {
        lassign [micron_box [$inst getBBox]] x1 y1 x2 y2
        lappend registers [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $port]
      }
    }
  }
}

# GROUP SITES
# The lattice is centred on the core. A point moves by up to a quarter pitch, nearest places first, until the
# whole group with a row's margin clears every keep-out and the core's edge, and a point that cannot gets no group.
set gates {}
foreach pair $::env(SPARE_GATES) {
  lassign [split $pair :] cell level
  lappend gates [list [$db findMaster $cell] $level]
}
set flop_master [$db findMaster $::env(SPARE_FLOP)]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($unit)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($unit)}]
set group_width 30.0
lassign [micron_box [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2

proc group_fits {x y} {
  global group_width row_height keepouts core_x1 core_y1 core_x2 core_y2
  set x1 [expr {$x - $group_width / 2 - $row_height}]
  set x2 [expr {$x + $group_width / 2 + $row_height}]
  set y1 [expr {$y - 3 * $row_height}]
  set y2 [expr {$y + 2 * $row_height}]
  if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      return 0
    }
  }
  return 1
}

proc lattice_sites {pitch} {
  global core_x1 core_y1 core_x2 core_y2 row_height
  set columns [expr {int(($core_x2 - $core_x1) / $pitch)}]
  set lattice_rows [expr {int(($core_y2 - $core_y1) / $pitch)}]
  set origin_x [expr {$core_x1 + ($core_x2 - $core_x1 - $columns * $pitch) / 2 + $pitch / 2.0}]
  set origin_y [expr {$core_y1 + ($core_y2 - $core_y1 - $lattice_rows * $pitch) / 2 + $pitch / 2.0}]
  set reach [expr {$pitch / 4.0}]
  set moves {}
  for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + 5.0}]} {
    for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + $row_height}]} {
      lappend moves [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  set moves [lsort -real -index 0 $moves]
  set sites {}
  for {set row 0} {$row < $lattice_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$origin_x + $column * $pitch}]
      set y [expr {$origin_y + $row * $pitch}]
      foreach move $moves {
        lassign $move distance dx dy
        if {[group_fits [expr {$x + $dx}] [expr {$y + $dy}]]} {
          lappend sites [list [expr {$x + $dx}] [expr {$y + $dy}]]
          break
        }
      }
    }
  }
  return $sites
}

# The pitch narrows from its setting in steps of a micron until the lattice holds the groups wanted, since a
# smaller core or another macro plan leaves fewer points clear. Any points over that count nearest the core's
# edge are left out, where a group has the fewest cells around it.
set wanted $::env(SPARE_GROUPS)
while {[llength [set sites [lattice_sites $pitch]]] < $wanted} {
  set pitch [expr {$pitch - 1}]
  if {$pitch < $::env(SPARE_PITCH) / 2} {
    error "spare cells: no lattice down to $pitch um holds $wanted groups"
  }
}
set clear [llength $sites]
set index -1
set ranked [lsort -real -decreasing -index 0 [lmap site $sites {
  lassign $site x y
  list [expr {min($x - $core_x1, $core_x2 - $x, $y - $core_y1, $core_y2 - $y)}] [incr index] $x $y
}]]
set sites [lmap site [lsort -integer -index 1 [lrange $ranked 0 [expr {$wanted - 1}]]] { lrange $site 2 3 }]

# FLOP DOMAINS
# A spare flop takes the domain of most of the eight nearest registers, one leaf cluster of the tree. The APB and
# pixel registers lie among the core's, so each domain with fewer than two spare flops then takes the groups with
# most of its registers within half a pitch.
set domains {}
foreach site $sites {
  lassign $site centre_x centre_y
  set nearest [lrange [lsort -real -index 0 [lmap register $registers {
    list [expr {abs([lindex $register 0] - $centre_x) + abs([lindex $register 1] - $centre_y)}] \
      [lindex $register 2]
  }]] 0 7]
  set votes [dict create]
  foreach neighbour $nearest {
    dict incr votes [lindex $neighbour 1]
  }
  set domain [lindex $nearest 0 1]
  dict for {port count} $votes {
    if {$count > [dict get $votes $domain]} {
      set domain $port
    }
  }
  lappend domains $domain
}

set majority [lindex $::env(CLOCK_ROOT_PORTS) 0]
foreach port $::env(CLOCK_ROOT_PORTS) {
  if {[llength [lsearch -all $domains $port]] > [llength [lsearch -all $domains $majority]]} {
    set majority $port
  }
}
foreach port $::env(CLOCK_ROOT_PORTS) {
  if {$port eq $majority} {
    continue
  }
  set ranked {}
  set index -1
  foreach site $sites domain $domains {
    incr index
    lassign $site centre_x centre_y
    set count 0
    foreach register $registers {
      if {[lindex $register 2] eq $port && abs([lindex $register 0] - $centre_x) <= $pitch / 2.0
          && abs([lindex $register 1] - $centre_y) <= $pitch / 2.0} {
        incr count
      }
    }
    if {$domain eq $majority && $count} {
      lappend ranked [list $count $index]
    }
  }
  foreach candidate [lsort -integer -decreasing -index 0 $ranked] {
    if {[llength [lsearch -all $domains $port]] >= 2} {
      break
    }
    lset domains [lindex $candidate 1] $port
  }
}

# GROUPS
# The flop's clock pin hangs on the net below its domain's root mux, so that the tree builder gives it a leaf like
# any register
set enable [[$block findBTerm scan_en] getNet]
set ties {}
foreach {cell pin} $::env(TIE_CELLS) {
  lappend ties [expr {[string match *HI $pin] ? "high" : "low"}] [$db findMaster $cell] $pin
}
set area 0.0
set handle [open $build/spare_groups.tsv w]
set index 0
foreach site $sites domain $domains {
  lassign $site centre_x centre_y
  set group "spare_$index"

  # Cells in two rows, one site apart, from the west end of the group
  set cells {}
  set pins(high) {}
  set pins(low) {}
  set row 0
  set x [expr {$centre_x - $group_width / 2}]
  set number 0
  foreach gate [concat [list [list $flop_master flop]] $gates] {
    lassign $gate master level
    set width [expr {[$master getWidth] / double($unit)}]
    if {$x + $width > $centre_x + $group_width / 2} {
      incr row
      set x [expr {$centre_x - $group_width / 2}]
    }
    if {$level eq "flop"} {
      set inst [odb::dbInst_create $block $master "${group}_flop"]
      lappend pins(low) [$inst findITerm D]
      lappend pins(high) [$inst findITerm RESET_B]
      [$inst findITerm CLK] connect [dict get $roots $domain]
      [$inst findITerm SCE] connect $enable
      set flop [$inst getName]
    } else {
      set inst [odb::dbInst_create $block $master \
        "${group}_[regsub {^sg13g2_} [$master getName] {}]_$number"]
      incr number
      foreach term [$inst getITerms] {
        if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL"} {
          lappend pins($level) $term
        }
      }
      lappend cells $inst
    }
    $inst setLocation [expr {round(round(($x - $core_x1) / $site_width) * $site_width * $unit + $core_x1 * $unit)}] \
      [expr {round(floor(($centre_y - $core_y1) / $row_height + $row - 1) * $row_height * $unit + $core_y1 * $unit)}]
    $inst setPlacementStatus PLACED
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit) / $unit}]
    set x [expr {$x + $width + $site_width}]
  }

  # Ties of the group's own, split by place as the design's are, so that a fix cuts only spare wiring
  foreach {level master pin} $ties {
    if {![llength $pins($level)]} {
      continue
    }
    set part 0
    foreach loads [split_by_place $pins($level) $::env(TIE_FANOUT)] {
      set tie [odb::dbInst_create $block $master "${group}_tie_${level}_$part"]
      set net [odb::dbNet_create $block "${group}_${level}_$part"]
      [$tie findITerm $pin] connect $net
      set x 0
      set y 0
      foreach term $loads {
        $term connect $net
        lassign [$term getAvgXY] found term_x term_y
        set x [expr {$x + $term_x}]
        set y [expr {$y + $term_y}]
      }
      $tie setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
      $tie setPlacementStatus PLACED
      $net setDoNotTouch 1
      lappend cells $tie
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit) / $unit}]
      incr part
    }
  }

  # Repair would size, rebuild or remove gates whose outputs are open. The flop stays free, since the tree
  # builder stops on a register that it may not touch.
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  set_placement_padding -instances [lmap inst $cells { $inst getName }] -left 1 -right 1
  set_placement_padding -instances $flop -left 1 -right 1
  puts $handle [format "%s\t%.2f\t%.2f\t%s\t%s" $group $centre_x $centre_y $domain $flop]
  incr index
}
close $handle

# BUDGET
set by_domain [join [lmap port $::env(CLOCK_ROOT_PORTS) {
  format "%s %d" $port [llength [lsearch -all $domains $port]] }] ", "]
puts [format "spare cells: %d groups at a %.0f um pitch, of %d clear lattice points, %.0f um2; flops %s" $index \
  $pitch $clear $area $by_domain]
if {$index < $::env(SPARE_GROUPS_MIN)} {
  error "spare cells: $index groups, at least $::env(SPARE_GROUPS_MIN) wanted"
}
if {$area > $::env(SPARE_AREA_MAX)} {
  error [format "spare cells: %.0f um2, over the budget of %s um2" $area $::env(SPARE_AREA_MAX)]
}
