set design $::env(DESIGN)
set stage $::env(BUILD)/$::env(LAYOUT_STAGE)
set reports $::env(BUILD)/reports
file mkdir $reports

# DESIGN
set ::clock_tree_built 1
read_db $stage/$design.odb
set parasitics $stage
source flow/scenes.tcl

# Late and midway arrival of a rising edge of the clock at a pin, in the scene given
proc rising_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return {}
  }
  list $late [expr {($early + $late) / 2.0}]
}

proc is_memory {pin} {
  [[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock
}

# SINKS
# Every register and memory clock pin that a clock reaches, without clock gates and latches
set mode [lindex $::env(MODES) 0]
set_mode $mode
set sinks [dict create]
foreach {clock insertion_max} $::env(CLOCK_INSERTION_MAX) {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    # A two-port memory's other clock pin belongs to the other domain
    if {[is_memory $pin] && ![llength [rising_arrival $pin $clock ${mode}_[lindex $::env(CORNERS) 0]]]} {
      continue
    }
    if {!$gate} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "clock report: $clock reaches no register"
  }
  dict set sinks $clock $pins
}

# INSERTION AND SKEW
# Insertion is the latest late arrival, derated as the constraints derate the clock paths. Skew is the spread of
# the midway arrivals over all sinks of a tree, memories included. In shift mode the scan clock reaches each tree
# through its root mux. Its skew is judged there too, but the insertion limits belong to the functional clocks.
set handle [open $reports/clock_trees.txt w]
set line [format "%-6s %-9s %-9s %-6s %6s %10s %9s %9s %9s %9s %9s  %s" mode tree clock corner sinks insertion \
  "(limit)" skew "(limit)" mean memories result]
puts $handle $line
puts $line
set failures 0
foreach mode $::env(MODES) {
  set_mode $mode
  foreach {tree insertion_max} $::env(CLOCK_INSERTION_MAX) {
    foreach corner $::env(CORNERS) {
      set scene ${mode}_$corner
      set clock ""
      set latest -1e9
      set first 1e9
      set last -1e9
      set total 0.0
      set count 0
      set memory_first 1e9
      set memory_last -1e9
      foreach pin [dict get $sinks $tree] {
        set arrival {}
        foreach candidate [list $tree $::env(SCAN_CLOCK)] {
          set arrival [rising_arrival $pin $candidate $scene]
          if {[llength $arrival]} {
            set clock $candidate
            break
          }
        }
        if {![llength $arrival]} {
          error "clock report: no arrival of a clock at [get_full_name $pin] in $scene"
        }
        lassign $arrival late middle
        set latest [expr {max($latest, $late)}]
        set first [expr {min($first, $middle)}]
        set last [expr {max($last, $middle)}]
        if {[is_memory $pin]} {
          set memory_first [expr {min($memory_first, $middle)}]
          set memory_last [expr {max($memory_last, $middle)}]
        } else {
          set total [expr {$total + $middle}]
          incr count
        }
      }
      set skew [expr {$last - $first}]
      set mean [expr {$total / $count}]
      # The insertion limits are those of the functional clocks, which the neighbours' trees must match
      set limit [expr {$clock eq $tree ? $insertion_max : "-"}]
      set result pass
      if {$skew > $::env(CLOCK_SKEW_MAX) || ($limit ne "-" && $latest > $limit)} {
        set result FAIL
        incr failures
      }
      set memories [expr {$memory_last < -1e8 ? "none" : [format "%.3f..%.3f" \
        [expr {$memory_first - $mean}] [expr {$memory_last - $mean}]]}]
      set line [format "%-6s %-9s %-9s %-6s %6d %10.3f %9s %9.3f %9s %9.3f %9s  %s" $mode $tree $clock $corner \
        [llength [dict get $sinks $tree]] $latest $limit $skew $::env(CLOCK_SKEW_MAX) $mean $memories $result]
      puts $handle $line
      puts $line
    }
  }
}

# Spare flops are registers of their domain's tree and count in its insertion, skew and mean
set spares [join [lmap {tree insertion_max} $::env(CLOCK_INSERTION_MAX) {
  format "%s %d" $tree [llength [lsearch -all -glob [lmap pin [dict get $sinks $tree] { get_full_name $pin }] spare_*]]
}] ", "]
puts $handle "\nSpare flops among the sinks: $spares"
puts "spare flops among the sinks: $spares"
puts $handle "\nTimes in ns from the clock port, with the constraints' late derate on the clock path. A tree is the set of\
sinks that its functional clock reaches in the functional mode. Memories: earliest and latest memory clock pin\
against the mean register arrival. Skew is judged at every corner in both modes, and insertion at every corner\
for the functional clocks, whose trees the neighbours' must match. The scan clock has no insertion limit."
close $handle
if {$failures} {
  error "clock report: $failures tree, mode and corner sets over their limits"
}
