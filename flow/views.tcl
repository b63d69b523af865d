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
write_abstract_lef $build/$design.lef
write_verilog -remove_cells $::env(FILL_CELLS) $build/$design.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $build/${design}_power.v

# CONSTRAINTS BY MODE
foreach mode $::env(MODES) {
  write_sdc -mode $mode $build/${design}_$mode.sdc
}

# PARASITIC VIEWS
# The ECO's extraction for each corner, with the capacitance scaled as sign-off scales it
foreach corner $::env(CORNERS) {
  file copy -force $source_stage/${design}_$corner.spef $build/${design}_$corner.spef
}
