set design $::env(DESIGN)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD)/$::env(LAYOUT_STAGE)/$design.def

# Memories, placed cells and the supply straps on Metal5 and TopMetal1. Signal and clock wiring, the lower metal
# layers and the fill cells are left out, because at this scale they cover the rest.
set options {}
foreach {control value} {
  Nets/Signal false
  Nets/Clock false
  Nets/Power true
  Nets/Ground true
  "Instances/Physical/Fill cell" false
  Layers/Metal1 false
  Layers/Metal2 false
  Layers/Metal3 false
  Layers/Metal4 false
  Misc/Instances/Names false
} {
  lappend options -display_option [list $control $value]
}
save_image -width 800 {*}$options $::env(PICTURE_OUT)
