set design $::env(DESIGN)
set build $::env(BUILD)/picture
file mkdir $build

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD)/place/$design.def

# Cells and memories only, without the supply straps that would cover them
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/TopMetal1 false} -display_option {Layers/Metal5 false} $build/${design}_placed.png
