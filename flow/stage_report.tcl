set design $::env(DESIGN)
set build $::env(BUILD)/$::env(REPORT_STAGE)

# DESIGN
set ::clock_tree_built 1
read_db $build/$design.odb
set parasitics $build
source flow/scenes.tcl

# REPORTS
source flow/scene_report.tcl
source flow/connectivity_report.tcl
