set design $::env(DESIGN)
set build $::env(BUILD)/views
file mkdir $build
set source_stage $::env(BUILD)/$::env(VIEW_SOURCE)

# DESIGN
set ::clock_tree_built 1
read_db $source_stage/$design.odb
set parasitics $source_stage
source flow/scenes.tcl

# ABSTRACT AND NETLIST
write_abstract_lef $build/${design}_abstract.lef
write_verilog -remove_cells $::env(FILL_CELLS) $build/$design.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $build/${design}_power.v

# PIN ACCESS
# The abstract lays one obstruction over the whole TopMetal1 grid, supply straps included, and over the inner end
# of each signal pin, so a router can't reach the supply pins. Every pin shape is cut out of the obstructions, and a
# supply pin also keeps its layer's spacing free around it.
set block [ord::get_db_block]
set spacings {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      dict set spacings [$layer getName] [ord::dbu_to_microns [$layer getSpacing]]
    }
  }
}
puts [exec python3 flow/lef_pin_access.py --lef $build/${design}_abstract.lef --out $build/$design.lef \
  --spacing {*}[lmap {layer spacing} $spacings {string cat $layer = $spacing}]]

# CONSTRAINTS BY MODE
foreach mode $::env(MODES) {
  write_sdc -mode $mode $build/${design}_$mode.sdc
}

# PARASITIC VIEWS
# The ECO's extraction for each corner, with the capacitance scaled as sign-off scales it
foreach corner $::env(CORNERS) {
  file copy -force $source_stage/${design}_$corner.spef $build/${design}_$corner.spef
}
