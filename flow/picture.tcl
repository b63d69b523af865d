set design $::env(DESIGN)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set build $::env(BUILD)/picture
file mkdir $build
set image [expr {[info exists ::env(PICTURE_OUT)] ? $::env(PICTURE_OUT) : "$build/${design}_placed.png"}]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD)/$stage/$design.def

# Cells, memories and the lower wires, without the supply straps and upper layers that would cover them
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal5 false} \
  -display_option {Layers/Metal4 false} $image
