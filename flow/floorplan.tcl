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

# CORE SIZE
# Cells are counted with the area that each flop gains from its scan twin
set twins [dict create]
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] plain scan
  dict set twins $plain [$db findMaster $scan]
}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros "[$inst getName] [$master getName]"
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $twins [$master getName]]} {
    set growth [expr {[[dict get $twins [$master getName]] getWidth] - [$master getWidth]}]
    set scan_area [expr {$scan_area + double($growth) * [$master getHeight] / $unit / $unit}]
  }
}
# The tree, timing repair, hold cells and port buffers add LAYOUT_GROWTH percent
# of cell area by the routed layout, and utilization is judged there
set final_area [expr {($cell_area + $scan_area) * (1.0 + $::env(LAYOUT_GROWTH) / 100.0)}]
set core_area [expr {($final_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_width [expr {sqrt($core_area * $::env(CORE_ASPECT))}]

set macro_list $build/macros.txt
set handle [open $macro_list w]
puts $handle [join $macros \n]
close $handle
set macro_plan [list python3 flow/macro_place.py --lef {*}$::env(MACRO_LEFS) --macros $macro_list \
  --halo $::env(MACRO_HALO) --halo-pins $::env(MACRO_HALO_PINS) --channel $::env(MACRO_CHANNEL) \
  --column-channel $::env(COLUMN_CHANNEL) --column-gap-x $::env(ARRAY_COLUMN_GAP) \
  --spine $::env(SPINE_ROOM) --column-gap $::env(COLUMN_GAP)]

# The macro plan sets the least width; the core only grows to it, which lowers the utilization
set least_width [exec {*}$macro_plan --core 0 0 0 0 --min-width]
if {$core_width < $least_width} {
  puts [format "floorplan: %.0f um at %s%% utilization is narrower than the macro plan's %.0f um" \
    $core_width $::env(CORE_UTILIZATION) $least_width]
  set core_width $least_width
}
set site_width $::env(SITE_WIDTH)
set row_height $::env(ROW_HEIGHT)
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $::env(CORE_ASPECT) / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set utilization [expr {100.0 * ($final_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um (%.3f mm2), expected routed utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height \
  [expr {$die_width * $die_height / 1e6}] $utilization]
if {$die_width * $die_height > $::env(DIE_AREA_MAX)} {
  error "floorplan: die of [expr {$die_width * $die_height / 1e6}] mm2 exceeds the outline"
}

initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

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
puts [exec {*}$macro_plan --core {*}$core_box --out $build/macros.tcl --anchors $build/anchors.txt]
source $build/macros.tcl
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows keep clear of the memories by the halo on their pin edges (bottom or top) and the narrower one at the sides
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO_PINS)

# PINS
set die_box [list 0 0 $die_width $die_height]
puts [exec python3 flow/pin_place.py --netlist $::env(BUILD)/synth/$design.v --top $design --die {*}$die_box \
  --anchors $build/anchors.txt --north {*}$::env(PINS_NORTH) --east {*}$::env(PINS_EAST) \
  --west {*}$::env(PINS_WEST) --north-layer $::env(PIN_LAYER_NORTH) --side-layer $::env(PIN_LAYER_SIDE) \
  --out $build/pins.tcl]
source $build/pins.tcl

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
