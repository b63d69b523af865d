set design $::env(DESIGN)
set build $::env(BUILD)/route
file mkdir $build

# DESIGN
# The tree stands, so the constraints count port delays from the mean register arrival from the start
set ::clock_tree_built 1
read_db $::env(BUILD)/cts/$design.odb
source flow/scenes.tcl
source flow/hooks.tcl
source $::env(RC_SETUP)
set_extraction_rules_file $::env(EXTRACTION_RULES)
set_dont_use $::env(PNR_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
# Metal2 and Metal3 carry the pin access of the rows, so they give up more of their tracks
foreach {layer share} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
file delete $build/congestion.rpt
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
source flow/hold_cells.tcl
global_route -start_incremental
set repaired [instance_names]
# The memory clocks are aligned on the global routes before any repair, so that hold repair sees their arrivals
source flow/memory_align.tcl
set handle [open $build/memory_align.txt w]
align_memory_clocks [lindex $::env(MODES) 0]_[lindex $::env(CORNERS) 0] 1 $handle
close $handle
set repair_design_args {}
set repair_timing_args {}
run_hook route_repair
repair_design {*}$repair_design_args
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$repair_timing_args
set before [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
write_hold_cells $before $::env(BUILD)/cts/hold_cells.txt $build/hold_cells.txt $repaired
source flow/port_buffers.tcl
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
source flow/scene_report.tcl
file rename -force $build/timing_summary.txt $build/timing_global_route.txt

# OVERFLOW
# The congestion report of the last global route lists each gcell edge over its adjusted capacity
set overflow 0
if {[file exists $build/congestion.rpt]} {
  set handle [open $build/congestion.rpt]
  set overflow [regexp -all -line {^violation type:} [read $handle]]
  close $handle
}
set handle [open $build/overflow.txt w]
puts $handle "gcell edges over their adjusted capacity $overflow"
close $handle
puts "global route: $overflow gcell edges over their adjusted capacity"

# ANTENNAS
unset_dont_use $::env(ANTENNA_CELL)
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas -report_file $build/antenna_global_route.rpt

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
set route_args [list -output_drc $build/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER)]
run_hook route_detail
detailed_route {*}$route_args
run_hook route_finish
check_antennas -report_file $build/antenna.rpt

# SAVE
# The database and DEF are written before extraction, which drops the router's patches. The extraction and the
# timing reports follow in their own sessions.
write_db $build/$design.odb
write_def $build/$design.def
write_verilog $build/$design.v
