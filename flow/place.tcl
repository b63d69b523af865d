set design $::env(DESIGN)
set build $::env(BUILD)/place
file mkdir $build

# DESIGN
read_db $::env(BUILD)/floorplan/$design.odb
source flow/libraries.tcl
source flow/hooks.tcl
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETUP)
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MEMORY OUTPUT REGISTERS
source flow/memory_registers.tcl

# SPINE REGISTERS
# The spine lies between the pin halos of the two bank rows, over the array's width. Each bank output register
# is noted with the place of its bank pin.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set halo_pins [expr {round($::env(MACRO_HALO_PINS) * $unit)}]
set banks {}
set bank_registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    continue
  }
  lappend banks [$inst getBBox]
  foreach term [$inst getITerms] {
    if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} {
      continue
    }
    foreach load [[$term getNet] getITerms] {
      if {[[[$load getInst] getMaster] isSequential]} {
        dict set bank_registers [$load getInst] [lindex [$term getAvgXY] 1]
      }
    }
  }
}
if {[llength $banks] != 8} {
  error "spine registers: [llength $banks] banks found, 8 expected"
}
set middle [expr {([tcl::mathfunc::min {*}[lmap box $banks { $box yMin }]] + \
  [tcl::mathfunc::max {*}[lmap box $banks { $box yMax }]]) / 2}]
set spine_x1 [tcl::mathfunc::min {*}[lmap box $banks { $box xMin }]]
set spine_x2 [tcl::mathfunc::max {*}[lmap box $banks { $box xMax }]]
set spine_y1 [expr {[tcl::mathfunc::max {*}[lmap box $banks { expr {[$box yMax] < $middle ? [$box yMax] : 0} }]] \
  + $halo_pins}]
set spine_y2 [expr {[tcl::mathfunc::min {*}[lmap box $banks { expr {[$box yMin] > $middle ? [$box yMin] : inf} }]] \
  - $halo_pins}]

set held [dict create]
foreach inst [$block getInsts] {
  foreach pattern $::env(SPINE_REGISTERS) {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      dict set held $inst {}
      break
    }
  }
}
if {![dict size $held]} {
  error "spine registers: no register matches $::env(SPINE_REGISTERS)"
}

# Each register's input cone is walked back to the registers that feed it. Its key is the mean pin place of the
# bank output registers among them, or else the mean key of the held registers among them.
set sources [dict create]
foreach inst [dict keys $held] {
  set bank_places {}
  set held_sources {}
  set seen [dict create $inst 1]
  set nets [list [[$inst findITerm D] getNet]]
  while {[llength $nets] && [dict size $seen] < 4000} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach term [$net getITerms] {
      set driver [$term getInst]
      if {[$term getIoType] ne "OUTPUT" || [dict exists $seen $driver]} {
        continue
      }
      dict set seen $driver 1
      if {[dict exists $bank_registers $driver]} {
        lappend bank_places [dict get $bank_registers $driver]
      } elseif {[dict exists $held $driver]} {
        lappend held_sources $driver
      } elseif {![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
        foreach input [$driver getITerms] {
          if {[$input getIoType] eq "INPUT"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  if {[llength $bank_places]} {
    dict set held $inst [expr {[tcl::mathop::+ {*}$bank_places] / double([llength $bank_places])}]
  }
  dict set sources $inst $held_sources
}

set changed 1
while {$changed} {
  set changed 0
  dict for {inst key} $held {
    if {$key ne ""} {
      continue
    }
    set known [lmap source [dict get $sources $inst] {
      expr {[dict get $held $source] ne "" ? [dict get $held $source] : [continue]}
    }]
    if {[llength $known]} {
      dict set held $inst [expr {[tcl::mathop::+ {*}$known] / double([llength $known])}]
      set changed 1
    }
  }
}
dict for {inst key} $held {
  if {$key eq ""} {
    dict set held $inst [expr {($spine_x1 + $spine_x2) / 2.0}]
  }
}

# The band takes the rows nearest the spine's middle line, and the registers fill its columns in key order,
# down one column and up the next, at the set density
set spine_middle [expr {($spine_y1 + $spine_y2) / 2}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_y1 && [$box yMax] <= $spine_y2 && [$box xMin] <= $spine_x1 && [$box xMax] >= $spine_x2} {
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $spine_middle)}] $row]
  }
}
set band_rows $::env(SPINE_REGISTER_ROWS)
if {[llength $rows] < $band_rows} {
  error "spine registers: the spine has [llength $rows] whole rows, $band_rows wanted"
}
set rows [lmap item [lrange [lsort -real -index 0 $rows] 0 [expr {$band_rows - 1}]] { lindex $item 1 }]
set rows [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $rows]

set site_width [[[lindex $rows 0] getSite] getWidth]
set widest [tcl::mathfunc::max {*}[lmap inst [dict keys $held] { [$inst getMaster] getWidth }]]
set pitch [expr {int(ceil($widest / $::env(SPINE_REGISTER_DENSITY) / $site_width)) * $site_width}]
set columns [expr {([dict size $held] + $band_rows - 1) / $band_rows}]
set band_width [expr {$columns * $pitch}]
set mean_key [expr {[tcl::mathop::+ {*}[dict values $held]] / double([dict size $held])}]
set band_x [expr {min(max(round($mean_key - $band_width / 2.0), $spine_x1), $spine_x2 - $band_width)}]
set origin [[[lindex $rows 0] getBBox] xMin]
set band_x [expr {$origin + (($band_x - $origin) / $site_width) * $site_width}]
set band_y1 [[[lindex $rows 0] getBBox] yMin]
set band_y2 [[[lindex $rows end] getBBox] yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && [$box xMax] > $band_x && [$box xMin] < $band_x + $band_width && [$box yMax] > $band_y1 \
    && [$box yMin] < $band_y2} {
    error "spine registers: [$inst getName] stands in the band"
  }
}

set index 0
foreach {inst key} [lsort -real -stride 2 -index 1 $held] {
  set column [expr {$index / $band_rows}]
  set slot [expr {$index % $band_rows}]
  set row [lindex $rows [expr {$column % 2 ? $band_rows - 1 - $slot : $slot}]]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$band_x + $column * $pitch}] [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr index
}
puts [format "spine registers: %d in %d rows from x %.1f to %.1f um, y %.1f to %.1f um" [dict size $held] \
  $band_rows [expr {$band_x / double($unit)}] [expr {($band_x + $band_width) / double($unit)}] \
  [expr {$band_y1 / double($unit)}] [expr {$band_y2 / double($unit)}]]

# PORT REGISTERS
# Each register that drives one of these outputs takes the nearest row to its pin where it fits within its own
# width of the place under the pin
set core [$block getCoreArea]
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set matched 0
  foreach pattern $::env(PORT_REGISTERS) {
    set matched [expr {$matched || [string match $pattern [$bterm getName]]}]
  }
  if {!$matched} {
    continue
  }
  set drivers [lmap term [[$bterm getNet] getITerms] {
    expr {[$term getIoType] eq "OUTPUT" && [[[$term getInst] getMaster] isSequential] ? [$term getInst] : [continue]}
  }]
  if {[llength $drivers] != 1} {
    error "port registers: [$bterm getName] is not driven by one register"
  }
  set pin [$bterm getBBox]
  if {[$pin yMin] < [$core yMax]} {
    error "port registers: [$bterm getName] is not on the north edge"
  }
  lappend port_registers [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [lindex $drivers 0]]
}
set top_rows [lsort -command {apply {{a b} { expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]} }}} [$block getRows]]
set next_free [dict create]
foreach item [lsort -integer -index 0 $port_registers] {
  lassign $item pin_x inst
  set width [[$inst getMaster] getWidth]
  set wanted [expr {$pin_x - $width / 2}]
  set placed 0
  foreach row $top_rows {
    set box [$row getBBox]
    if {[$box xMin] > $wanted || [$box xMax] < $wanted + 2 * $width} {
      continue
    }
    set free [expr {[dict exists $next_free $row] ? [dict get $next_free $row] : [$box xMin]}]
    set x [expr {max($wanted, $free)}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    if {$x - $wanted > $width} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    dict set next_free $row [expr {$x + $width}]
    set placed 1
    break
  }
  if {!$placed} {
    error "port registers: no row near the pin for [$inst getName]"
  }
}
puts "port registers: [llength $port_registers] held by their pins"

# GLOBAL PLACEMENT
# The placer's congestion estimate takes the router's layer adjustments, so that it sees the capacity that
# global routing will have
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
source flow/tie_cells.tcl
hold_tie_nets
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The held registers move again from here on, where legalization and repair need it
foreach inst [concat [dict keys $held] [lmap item $port_registers { lindex $item 1 }]] {
  $inst setPlacementStatus PLACED
}

# TIE CELLS
split_tie_nets

# SPARE CELLS
source flow/spare_cells.tcl

# SCAN STITCH
source flow/scan_stitch.tcl

# CLOCK ROOTS
source flow/clock_roots.tcl

# PORT BUFFERS
# Ports under case analysis get no buffer from buffer_ports, so the scan enable and test mode get theirs by hand
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -net [[[ord::get_db_block] findBTerm $port] getNet] -buffer_cell sg13g2_buf_4 \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# REPAIR
# Synthesis left its wide trees to placement, so setup is repaired here once before legalizing
set repair_design_args {}
run_hook place_repair
estimate_parasitics -placement
repair_design {*}$repair_design_args
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
source flow/timing_report.tcl

# SAVE
write_db $build/$design.odb
write_def $build/$design.def
write_verilog $build/$design.v
