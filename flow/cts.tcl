set design $::env(DESIGN)
set build $::env(BUILD)/cts
file mkdir $build

# DESIGN
read_db $::env(BUILD)/place/$design.odb
source flow/scenes.tcl
source flow/hooks.tcl
source $::env(RC_SETUP)
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# CLOCK TREES
# The trees are built in the functional mode below the root muxes, and scan_clk reaches them through the muxes.
# The tree builder's depth and buffer count move with small changes of placement (640 buffers, 9,750 um2, between
# two diameters whose mean arrivals differed by 2 ps in r57), and the cell area has a budget. Each cluster
# diameter was tried in a session of its own (flow/cts_trial.tcl), and the one whose trees took the least cell area
# is taken, the earlier in the list on a tie.
set chosen {}
foreach diameter $::env(CTS_CLUSTER_DIAMETERS) {
  set handle [open $build/trial_$diameter.txt]
  set area [lindex [gets $handle] 1]
  close $handle
  if {$chosen eq {} || $area < [lindex $chosen 1]} {
    set chosen [list $diameter $area]
  }
}
lassign $chosen diameter area
puts [format "clock trees: %s um, %.0f um2 of tree cells in its trial" $diameter $area]

set cts_args [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $diameter]
run_hook cts
clock_tree_synthesis {*}$cts_args
report_cts -out_file $build/cts.rpt

# PROPAGATED CLOCKS
# The constraints are read again once the tree stands, so that port delays count from the mean register arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# MEMORY CLOCKS
source flow/memory_clocks.tcl
read_constraints
estimate_parasitics -placement

# SETUP REPAIR
source flow/hold_cells.tcl
set repaired [instance_names]
set repair_design_args {}
set repair_timing_args {}
run_hook cts_repair
repair_design {*}$repair_design_args
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$repair_timing_args

# HOLD REPAIR
# Delay cells are allowed from here on
unset_dont_use $::env(HOLD_CELLS)
set before [instance_names]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
write_hold_cells $before "" $build/hold_cells.txt $repaired
source flow/port_buffers.tcl

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
source flow/scene_report.tcl

# SAVE
write_db $build/$design.odb
write_def $build/$design.def
write_verilog $build/$design.v
