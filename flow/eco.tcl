set design $::env(DESIGN)
set build $::env(BUILD)/eco
file mkdir $build

# DESIGN
# The ECO runs twice: on the routed stage, and again on its own result, so that a memory clock that the first
# pass's routes moved is aligned once more on extracted wires. ECO_SOURCE names the stage that it starts from.
set source $::env(ECO_SOURCE)
set ::clock_tree_built 1
read_db $::env(BUILD)/$source/$design.odb
set parasitics $::env(BUILD)/$source
# The hold cells listed so far, kept before the list is written again
set earlier $build/hold_cells_before.txt
file copy -force $::env(BUILD)/$source/hold_cells.txt $earlier
source flow/scenes.tcl
source flow/hooks.tcl
source flow/hold_cells.tcl
source $::env(RC_SETUP)
set_extraction_rules_file $::env(EXTRACTION_RULES)
set_dont_use $::env(PNR_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# VIOLATIONS
set violations 0
set violations [llength [find_timing_paths -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)]]
set violations [expr {$violations + [llength [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)]]}]
foreach check {-max_slew -max_capacitance -max_fanout} {
  report_check_types -violators $check > $build/limits.rpt
  set handle [open $build/limits.rpt]
  set text [read $handle]
  close $handle
  incr violations [regexp -all -line {\(VIOLATED\)} $text]
}
puts "eco: $violations violations on the routed layout, setup against a margin of $::env(ECO_SETUP_MARGIN) ns and\
  hold against $::env(ECO_HOLD_MARGIN) ns"

# MEMORY CLOCKS
# A memory clock that the routes moved out of its place is aligned again on the extracted wires, before repair
source flow/memory_align.tcl
set scene [lindex $::env(MODES) 0]_[lindex $::env(CORNERS) 0]
set align_report [open $build/memory_align.txt [expr {$source eq "eco" ? "a" : "w"}]]
puts $align_report "ECO from the $source stage:"
set misplaced [align_memory_clocks $scene 0 $align_report]
incr violations $misplaced
puts "eco: $misplaced memory clocks to align"

# REPAIR
# A clean layout passes unchanged. Otherwise the fill makes way, the cells are repaired on the extracted wires,
# and only the nets that changed are routed again.
set before [instance_names]
if {$violations} {
  remove_fillers
  global_route -start_incremental
  set repaired [instance_names]
  if {$misplaced} {
    align_memory_clocks $scene 1 $align_report
  }
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  # Few cells at a time: a buffering step added 2,746 buffers (+1.2% of the cells, over the budget) for 0.04 ns in
  # r58, and one taken back still left 1,468 nets to be routed again in r56
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -few_cells
  set before [instance_names]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  # Listed before the fill goes back, which would otherwise count as new cells
  write_hold_cells $before $earlier $build/hold_cells.txt $repaired
  source flow/port_buffers.tcl
  detailed_placement
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  set route_args [list -output_drc $build/drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER)]
  run_hook route_detail
  detailed_route {*}$route_args
  run_hook route_finish
} elseif {$source ne "eco"} {
  file copy -force $::env(BUILD)/$source/drc.rpt $build/drc.rpt
}
if {!$violations} {
  write_hold_cells $before $earlier $build/hold_cells.txt
}
file delete $earlier
close $align_report
check_antennas -report_file $build/antenna.rpt

# SAVE
write_db $build/$design.odb
write_def $build/$design.def
write_verilog $build/$design.v
