set design $::env(DESIGN)
set build $::env(BUILD)/cts
set diameter $::env(CTS_TRIAL_DIAMETER)
file mkdir $build

# DESIGN
read_db $::env(BUILD)/place/$design.odb
source flow/scenes.tcl
source flow/hooks.tcl
source $::env(RC_SETUP)
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# TRIAL TREE
set cts_args [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $diameter]
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
run_hook cts
clock_tree_synthesis {*}$cts_args
set ::clock_tree_built 1

# TREE AREA
# Every cell that the tree builder added
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set tree_area 0.0
set tree_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set master [$inst getMaster]
    set tree_area [expr {$tree_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr tree_cells
  }
}
read_constraints
estimate_parasitics -placement

# MEAN ARRIVALS
# Midway arrival over every register of a clock, or over each Nth of the large tree, at the slow corner
proc rising_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  expr {($early + $late) / 2.0}
}

set mode [lindex $::env(MODES) 0]
set scene ${mode}_[lindex $::env(CORNERS) 0]
set_mode $mode
set line ""
foreach {clock reference} $::env(CLOCK_ARRIVAL_REFERENCE) {
  set pins [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins]
  set step [expr {max(1, [llength $pins] / 1000)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set arrival [rising_arrival [lindex $pins $index] $clock $scene]
    if {$arrival ne {}} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "clock trial: no arrival at a register of $clock"
  }
  set mean [expr {$sum / $count}]
  append line [format " %s %.3f (release 1.0 %.3f)" $clock $mean $reference]
}

set handle [open $build/trial_$diameter.txt w]
puts $handle [format "area %.1f" $tree_area]
puts $handle "means$line"
close $handle
puts [format "clock trial at %s um: %d cells, %.0f um2;%s" $diameter $tree_cells $tree_area $line]
