# SLOW CORNER, PLACED
estimate_parasitics -placement
report_design_area
report_design_area > $build/area.rpt

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $build/hold.rpt

# The cache's stall and the memories' paths are read at every review
report_checks -path_delay max -through [get_nets $::env(STALL_NET)] -group_path_count 5 \
  -fields {slew cap fanout} -digits 3 > $build/stall.rpt
set memories [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
report_checks -path_delay max -to [get_pins -of_objects $memories -filter "direction == input"] \
  -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build/memory_inputs.rpt
report_checks -path_delay max -from $memories -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $build/memory_outputs.rpt

set handle [open $build/timing_summary.txt w]
foreach clock {clk_core clk_pix PCLK} {
  set paths [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
  }
  set worst [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
  set line [format "%-9s setup WNS %7.3f ns  TNS %9.3f ns  failing endpoints %d" $clock \
    [expr {$worst eq "" ? 0.0 : [sta::time_sta_ui [$worst slack]]}] $total [llength $paths]]
  puts $line
  puts $handle $line
}
close $handle
