# Setup and hold of every mode and corner, on the parasitics at hand
set handle [open $build/timing_summary.txt w]
foreach mode $::env(MODES) {
  foreach corner $::env(CORNERS) {
    set scene ${mode}_$corner
    foreach {check side} {setup max hold min} {
      set worst [lindex [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -sort_by_slack] 0]
      set failing [find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
      }
      set line [format "%-6s %-5s %-5s WNS %7.3f ns  TNS %9.3f ns  failing endpoints %d" $mode $corner $check \
        [expr {$worst eq "" ? 0.0 : [sta::time_sta_ui [$worst slack]]}] $total [llength $failing]]
      puts $line
      puts $handle $line
    }
    report_checks -scenes $scene -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
      > $build/setup_$scene.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3 \
      > $build/hold_$scene.rpt
  }
}
close $handle
report_design_area
report_design_area > $build/area.rpt
report_clock_latency > $build/clock_latency.rpt
