# Setup slack of every clk_core endpoint under ENDPOINT_SLACK_MAX at the slow corner of the functional mode, one
# line each (endpoint pin, slack, startpoint pin, logic depth), for flow/endpoint_classes.py.
# ENDPOINT_STAGE names the stage: a placed stage is timed on estimated wires with the clocks as they stand, a
# routed one on its extraction scaled as the sign-off scales it.
set design $::env(DESIGN)
set stage $::env(ENDPOINT_STAGE)
set build $::env(BUILD)/$stage
set limit $::env(ENDPOINT_SLACK_MAX)
set out $::env(ENDPOINT_OUT)

# A stage with extracted wires has its clock trees built; before them the clocks stay ideal
read_db $build/$design.odb
if {[file exists $build/${design}_slow.spef]} {
  set ::clock_tree_built 1
  set parasitics $build
}
source flow/scenes.tcl
if {![info exists parasitics]} {
  estimate_parasitics -placement
}

set scene func_slow
set paths [find_timing_paths -scenes $scene -path_delay max -path_group clk_core -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $limit]
set handle [open $out w]
puts $handle "# endpoint slack_ns startpoint cells; $stage, scene $scene, clk_core, slack under $limit ns"
foreach path $paths {
  set end [get_full_name [$path pin]]
  # the path's pins from the clock source on; the data path starts after the last register clock pin
  set pins [lreverse [[$path path] pins]]
  set first 0
  for {set i 0} {$i < [llength $pins]} {incr i} {
    if {[get_property [lindex $pins $i] is_register_clock]} {
      set first [expr {$i + 1}]
    }
  }
  set start [get_full_name [lindex $pins $first]]
  # cells after the launching register or memory: the outputs on the data path past its own
  set cells 0
  foreach pin [lrange $pins [expr {$first + 1}] end] {
    if {[get_property $pin direction] eq "output"} {
      incr cells
    }
  }
  puts $handle [format "%s %.3f %s %d" $end [sta::time_sta_ui [$path slack]] $start $cells]
}
close $handle
puts "endpoint slacks: [llength $paths] clk_core endpoints under $limit ns at $scene, written to $out"
