set design $::env(DESIGN)
set stage $::env(BUILD)/$::env(LAYOUT_STAGE)
set signoff $::env(SIGNOFF_OUT)
set reports $::env(BUILD)/reports
file mkdir $reports
set count $::env(CORRELATION_ENDPOINTS)

# DESIGN
set ::clock_tree_built 1
read_db $stage/$design.odb
set parasitics $stage
source flow/scenes.tcl

# Folder names of the sign-off's timing runs, one a corner, in the order of CORNERS
proc signoff_corner {signoff mode corner} {
  set found [glob -nocomplain -types d $signoff/timing/$mode/${corner}_*]
  if {[llength $found] != 1} {
    error "correlation: no single sign-off timing folder for $mode $corner in $signoff/timing/$mode"
  }
  return [lindex $found 0]
}

# ENDPOINTS
# The sign-off's worst setup and hold endpoints of each mode and corner, timed again by the flow on the same
# layout and parasitics
set handle [open $reports/correlation.txt w]
set line [format "%-6s %-5s %-5s %-58s %9s %9s %8s" mode corner check endpoint sign-off flow diff]
puts $handle $line
set worst_difference 0.0
foreach mode $::env(MODES) {
  foreach corner $::env(CORNERS) {
    set folder [signoff_corner $signoff $mode $corner]
    set facts [open $folder/sta.tsv]
    set ends {max {} min {}}
    foreach fact [split [read $facts] \n] {
      set fields [split $fact \t]
      if {[lindex $fields 0] eq "slack" && [lindex $fields 2] in {setup hold}} {
        dict lappend ends [lindex $fields 1] [list [lindex $fields 4] [lindex $fields 5]]
      }
    }
    close $facts
    foreach {side check} {max setup min hold} {
      set list [lsort -real -index 0 [dict get $ends $side]]
      if {![llength $list]} {
        error "correlation: the sign-off lists no $check endpoint for $mode $corner"
      }
      foreach item [lrange $list 0 [expr {$count - 1}]] {
        lassign $item signoff_slack endpoint
        set pin [get_pins -quiet $endpoint]
        if {![llength $pin]} {
          error "correlation: no pin $endpoint in the layout"
        }
        set path [lindex [find_timing_paths -scenes ${mode}_$corner -path_delay $side -to $pin] 0]
        if {$path eq ""} {
          error "correlation: the flow times no $check path to $endpoint in $mode $corner"
        }
        set flow_slack [sta::time_sta_ui [$path slack]]
        set difference [expr {$flow_slack - $signoff_slack}]
        set worst_difference [expr {max($worst_difference, abs($difference))}]
        puts $handle [format "%-6s %-5s %-5s %-58s %9.4f %9.4f %8.4f" $mode $corner $check $endpoint \
          $signoff_slack $flow_slack $difference]
      }
    }
  }
}
puts $handle [format "\nLargest difference %.4f ns over the %d worst setup and hold endpoints of each mode and corner\
in $signoff." $worst_difference $count]
close $handle
puts [format "correlation: largest difference %.4f ns, table in %s" $worst_difference $reports/correlation.txt]
