set design $::env(DESIGN)
set stage $::env(BUILD)/$::env(LAYOUT_STAGE)
set reports $::env(BUILD)/reports
file mkdir $reports

# DESIGN
# A routed stage is timed on its extraction, the tree stage on placement estimates
set ::clock_tree_built 1
read_db $stage/$design.odb
if {$::env(LAYOUT_STAGE) ne "cts"} {
  set parasitics $stage
}
source flow/scenes.tcl
if {![info exists parasitics]} {
  source $::env(RC_SETUP)
  estimate_parasitics -placement
}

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

# Integrated clock gates of each tree, found by the clock that reaches their clock pin
set gates [dict create]
foreach {clock insertion_max} $::env(CLOCK_INSERTION_MAX) {
  dict set gates $clock {}
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  foreach {clock insertion_max} $::env(CLOCK_INSERTION_MAX) {
    if {[llength [rising_arrival $pin $clock ${mode}_[lindex $::env(CORNERS) 0]]]} {
      dict lappend gates $clock [$pin instance]
    }
  }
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
set midway [dict create]
set means [dict create]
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
        dict set midway $scene [get_full_name $pin] $middle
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
      dict set means $scene $tree $mean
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

# MEAN ARRIVAL
# Each tree's mean register arrival in the functional mode at the slow corner, and its change from release 1.0, for
# the integration notes. It has no limit, since the chip takes this release's arrivals from its timing views.
set scene [lindex $::env(MODES) 0]_[lindex $::env(CORNERS) 0]
puts $handle ""
foreach {tree reference} $::env(CLOCK_ARRIVAL_REFERENCE) {
  set mean [dict get $means $scene $tree]
  set line [format "mean arrival %-9s %s %.3f ns, release 1.0 %.3f ns, change %+.3f ns" $tree \
    $scene $mean $reference [expr {$mean - $reference}]]
  puts $handle $line
  puts $line
}

# MEMORY LEADS
# A memory's read data go straight to scan flops at its pins (its DOUT registers), and the read of a bank takes
# most of the cycle, so each bank and curve memory clock pin is placed ahead of the registers that take its data.
# The lead is the earliest DOUT register's midway arrival less the memory clock pin's, in the functional mode at
# every corner, with the registers' mean and latest beside it.
proc dout_registers {memory tree_midway} {
  set found {}
  set nets {}
  foreach term [[sta::sta_to_db_inst $memory] getITerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set load [$term getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      set name [string map {\\ {}} "[$load getName]/CLK"]
      if {[dict exists $tree_midway $name]} {
        dict set seen $name 1
      }
    }
  }
  dict keys $seen
}

puts $handle "\nMemory clock leads over their DOUT registers, [lindex $::env(MODES) 0] mode:"
set line [format "%-40s %-6s %9s %9s %9s %9s %9s %9s" "memory clock pin" corner arrival registers "earliest" mean \
  latest lead]
puts $handle $line
puts $line
set mode [lindex $::env(MODES) 0]
set_mode $mode
foreach {tree insertion_max} $::env(CLOCK_INSERTION_MAX) {
  foreach pin [dict get $sinks $tree] {
    if {![is_memory $pin]} {
      continue
    }
    foreach corner $::env(CORNERS) {
      set scene ${mode}_$corner
      set arrival [dict get $midway $scene [get_full_name $pin]]
      set tree_midway [dict create]
      foreach sink [dict get $sinks $tree] {
        set name [get_full_name $sink]
        dict set tree_midway $name [dict get $midway $scene $name]
      }
      set registers [dout_registers [$pin instance] $tree_midway]
      # The two-port memory's write port reads nothing out
      if {![llength $registers]} {
        if {[string match *_1P_* [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]]} {
          error "clock report: no DOUT register found for [get_full_name $pin]"
        }
        set line [format "%-40s %-6s %9.3f %9s" [get_full_name $pin] $corner $arrival "write port"]
        puts $handle $line
        puts $line
        continue
      }
      set earliest 1e9
      set latest -1e9
      set total 0.0
      foreach register $registers {
        set value [dict get $midway $scene $register]
        set earliest [expr {min($earliest, $value)}]
        set latest [expr {max($latest, $value)}]
        set total [expr {$total + $value}]
      }
      set mean [expr {$total / [llength $registers]}]
      set line [format "%-40s %-6s %9.3f %9d %9.3f %9.3f %9.3f %+9.3f" [get_full_name $pin] $corner $arrival \
        [llength $registers] $earliest $mean $latest [expr {$earliest - $arrival}]]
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

# CLOCK GATES
# A gate's clock pin sits above its registers in the tree, so its enable has less time than their D pins. Each
# gate's own setup and hold checks, on the enable and the test enable, are reported at every corner of both modes.
proc gate_registers {inst registers} {
  set found {}
  set nets {}
  foreach term [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$term getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set load [$term getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        # The database escapes the brackets of a name, and the timer's full names do not
        set name [string map {\\ {}} "[$load getName]/[[$term getMTerm] getName]"]
        if {[dict exists $registers $name]} {
          lappend found $name
        }
      }
    }
  }
  return $found
}

proc gate_slack {inst scene side} {
  set ends {}
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      lappend ends $pin
    }
  }
  set path [lindex [find_timing_paths -to $ends -scenes $scene -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  sta::time_sta_ui [$path slack]
}

set gate_handle [open $reports/clock_gates.txt w]
set header [format "%-44s %-9s %9s %9s %9s" gate tree registers "clock pin" registers]
foreach corner $::env(CORNERS) {
  append header [format " %9s" "setup $corner"]
}
foreach corner $::env(CORNERS) {
  append header [format " %9s" "hold $corner"]
}
puts $gate_handle $header
set worst [dict create]
set untimed 0
foreach {tree insertion_max} $::env(CLOCK_INSERTION_MAX) {
  set registers [dict create]
  foreach pin [dict get $sinks $tree] {
    dict set registers [get_full_name $pin] 1
  }
  foreach inst [dict get $gates $tree] {
    set name [get_full_name $inst]
    set below [gate_registers $inst $registers]
    set slow [lindex $::env(MODES) 0]_[lindex $::env(CORNERS) 0]
    set clock_pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set clock_pin $pin
      }
    }
    set_mode [lindex $::env(MODES) 0]
    set pin_arrival [lindex [rising_arrival $clock_pin $tree $slow] 1]
    set total 0.0
    foreach register $below {
      set total [expr {$total + [dict get $midway $slow $register]}]
    }
    set line [format "%-44s %-9s %9d %9s %9s" $name $tree [llength $below] \
      [expr {$pin_arrival eq "" ? "-" : [format %.3f $pin_arrival]}] \
      [expr {[llength $below] ? [format %.3f [expr {$total / [llength $below]}]] : "-"}]]
    set cells(setup) {}
    set cells(hold) {}
    foreach mode $::env(MODES) {
      set_mode $mode
      foreach corner $::env(CORNERS) {
        set scene ${mode}_$corner
        foreach {check side} {setup max hold min} {
          set slack [gate_slack $inst $scene $side]
          # An enable that no path reaches is untimed, which only the test enable may be in the functional mode
          if {$slack eq ""} {
            if {$mode eq [lindex $::env(MODES) 0]} {
              incr untimed
              lappend cells($check) untimed
            }
            continue
          }
          if {$mode eq [lindex $::env(MODES) 0]} {
            lappend cells($check) [format %.3f $slack]
          }
          set key [list $mode $tree $corner $check]
          if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $slack $name]
          }
        }
      }
    }
    foreach value [concat $cells(setup) $cells(hold)] {
      append line [format " %9s" $value]
    }
    puts $gate_handle $line
  }
}
puts $gate_handle "\nTimes in ns. Clock pin: the gate's midway clock arrival, registers: the mean midway arrival of the\
registers below it, both in [lindex $::env(MODES) 0] mode at the [lindex $::env(CORNERS) 0] corner. Slack: the\
worst of the gate's enable and test enable checks in [lindex $::env(MODES) 0] mode."
close $gate_handle

puts $handle "\nClock gates, worst enable slack of each tree (each gate in clock_gates.txt):"
set line [format "%-6s %-9s %-6s %6s %9s %-44s %9s %-44s %s" mode tree corner gates setup "(gate)" hold "(gate)" \
  result]
puts $handle $line
puts $line
foreach mode $::env(MODES) {
  foreach {tree insertion_max} $::env(CLOCK_INSERTION_MAX) {
    foreach corner $::env(CORNERS) {
      set row [list $mode $tree $corner [llength [dict get $gates $tree]]]
      set result pass
      foreach check {setup hold} {
        set key [list $mode $tree $corner $check]
        if {[dict exists $worst $key]} {
          lassign [dict get $worst $key] slack name
          lappend row [format %.3f $slack] $name
          if {$slack < 0} {
            set result FAIL
            incr failures
          }
        } else {
          lappend row - -
        }
      }
      set line [format "%-6s %-9s %-6s %6d %9s %-44s %9s %-44s %s" {*}$row $result]
      puts $handle $line
      puts $line
    }
  }
}
if {$untimed} {
  puts $handle "$untimed functional checks of a gate have no path to their enable"
  incr failures
}

puts $handle "\nTimes in ns from the clock port, with the constraints' late derate on the clock path. A tree is the set of\
sinks that its functional clock reaches in the functional mode. Memories: earliest and latest memory clock pin\
against the mean register arrival. Skew is the window of all the tree's sinks, memory clock pins counted, and is\
judged at every corner in both modes; insertion at every corner for the functional clocks, whose trees the\
neighbours' must match. The scan clock has no insertion limit. A memory's lead is over its earliest DOUT register."
close $handle
if {$failures} {
  error "clock report: $failures limits missed"
}
