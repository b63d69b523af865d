set design $::env(DESIGN)
set build $::env(BUILD)/floorplan
file mkdir $build

# DESIGN
source flow/libraries.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(BUILD)/synth/$design.v
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# SYNTHESIS BUFFERS
# Synthesis hands buffer trees over to placement, which builds them anew, so the core is sized without them
set handed_over {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [regexp {^_[0-9]+_$} [$inst getName]]} {
    lappend handed_over [$inst getName]
  }
}
if {[llength $handed_over]} {
  remove_buffers {*}$handed_over
}
puts "floorplan: [llength $handed_over] synthesis buffers removed"

# AREAS
# The outline is fixed for the release, so the utilization that the cells give is only reported here
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros "[$inst getName] [$master getName]"
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(DIE_AREA) die_lx die_ly die_ux die_uy
lassign $::env(CORE_AREA) core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
puts [format "floorplan: cells %.0f um2 before scan, tree and repair, macros %.0f um2, core %.2f x %.2f um (%.1f%%)" \
  $cell_area $macro_area $core_width $core_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set macro_list $build/macros.txt
set handle [open $macro_list w]
puts $handle [join $macros \n]
close $handle
set macro_plan [list python3 flow/macro_place.py --lef {*}$::env(MACRO_LEFS) --macros $macro_list \
  --halo $::env(MACRO_HALO) --halo-pins $::env(MACRO_HALO_PINS) --channel $::env(MACRO_CHANNEL) \
  --column-channel $::env(COLUMN_CHANNEL) --column-gap-x $::env(ARRAY_COLUMN_GAP) \
  --spine $::env(SPINE_ROOM) --column-gap $::env(COLUMN_GAP) --curve-gap $::env(CURVE_GAP)]

initialize_floorplan -site $::env(SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)

# TRACKS
# Tracks on the cells' own grid, 0.48 um across and 0.42 um along the rows, on every signal layer
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# MACROS
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($unit)}] [expr {[$core yMin] / double($unit)}] \
  [expr {[$core xMax] / double($unit)}] [expr {[$core yMax] / double($unit)}]]
puts [exec {*}$macro_plan --core {*}$core_box --out $build/macros.tcl]
source $build/macros.tcl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows keep clear of the memories by the halo on their pin edges (bottom or top) and the narrower one at the sides
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO_PINS)

# PINS
# Every signal pin takes the place, layer and size that the pin table gives. A pin that does not touch the die's
# edge stops the floorplan, because the table was then made for another outline.
set pin_table [open $::env(PIN_TABLE)]
set placed 0
while {[gets $pin_table line] >= 0} {
  if {[string match "#*" $line] || [string match "name,*" $line]} {
    continue
  }
  lassign [split $line ,] name edge layer x y width height
  set reach [dict create west [expr {$x - $width / 2 - $die_lx}] east [expr {$die_ux - $x - $width / 2}] \
    south [expr {$y - $height / 2 - $die_ly}] north [expr {$die_uy - $y - $height / 2}]]
  if {![dict exists $reach $edge] || abs([dict get $reach $edge]) > 0.001} {
    error "floorplan: pin $name at ($x, $y) is not on the $edge edge of the die $::env(DIE_AREA)"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $pin_table
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "floorplan: the pin table places $placed pins, and the design has $ports ports"
}
puts "floorplan: $placed pins placed from $::env(PIN_TABLE)"

# SCAN SWAP
# The swap must come before the power grid, once the cells have their rows
source flow/scan_swap.tcl

# POWER GRID
source flow/pdn.tcl

# SAVE
report_design_area
write_db $build/$design.odb
write_def $build/$design.def
write_verilog $build/$design.v
