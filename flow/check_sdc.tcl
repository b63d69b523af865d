set design $::env(DESIGN)
set mode $::env(CHECK_MODE)
set source_sdc constraints/$mode.sdc
set handoff_sdc $::env(BUILD)/views/${design}_$mode.sdc
set reports $::env(BUILD)/reports
file mkdir $reports

# DESIGN
set ::clock_tree_built 1
read_db $::env(BUILD)/$::env(LAYOUT_STAGE)/$design.odb
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# RECORDING
# Each constraint command is recorded as elementary entries, one for each object, edge and side it names, so that
# the written file may group and order them as it likes. The source is applied too, since its port budgets ask
# the timer for the clock arrival. The reference register of a budget follows the layout and the corners loaded,
# so only its presence is compared.
set commands {create_clock set_clock_uncertainty set_case_analysis set_false_path set_max_delay set_min_delay
  set_multicycle_path set_disable_timing set_clock_groups set_timing_derate set_input_delay set_output_delay}
set value_options {-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through -clock
  -name -period -waveform -group -source -reference_pin}
set ignored_flags {-add_delay -add}
set sides {
  set_false_path {-setup -hold}
  set_clock_uncertainty {-setup -hold}
  set_input_delay {-min -max}
  set_output_delay {-min -max}
  set_timing_derate {-cell_delay -net_delay}
}
set edges {set_input_delay set_output_delay}

proc names {value} {
  set names {}
  foreach item $value {
    if {[sta::is_object $item]} {
      set type [sta::object_type $item]
      if {$type in {Port Clock}} {
        lappend names "[string tolower $type] [get_name $item]"
      } else {
        lappend names "[string tolower $type] [get_full_name $item]"
      }
    } elseif {[string is double -strict $item]} {
      lappend names [format %.4f $item]
    } elseif {[llength [set clocks [get_clocks -quiet $item]]]} {
      lappend names "clock [get_name [lindex $clocks 0]]"
    } else {
      lappend names "name $item"
    }
  }
  lsort -unique $names
}

# Every combination of one entry from each list
proc combinations {lists} {
  set result {{}}
  foreach list $lists {
    set next {}
    foreach partial $result {
      foreach item $list {
        lappend next [concat $partial [list $item]]
      }
    }
    set result $next
  }
  return $result
}

proc record {command arguments} {
  global value_options ignored_flags sides edges entries recording
  set flags {}
  set fields {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {$argument in $value_options} {
      incr index
      if {$argument eq "-reference_pin"} {
        lappend flags -reference_pin
      } elseif {$argument eq "-name"} {
        lappend fields [list [list -name [lindex $arguments $index]]]
      } else {
        lappend fields [lmap name [names [lindex $arguments $index]] {list $argument $name}]
      }
    } elseif {[string match -* $argument] && ![string is double -strict $argument]} {
      if {$argument ni $ignored_flags} {
        lappend flags $argument
      }
    } else {
      lappend positional {*}[names $argument]
    }
  }
  set values [lsearch -all -inline -regexp $positional {^-?[0-9.]+$}]
  set objects [lsearch -all -inline -not -regexp $positional {^-?[0-9.]+$}]
  if {[llength $objects]} {
    lappend fields [lmap name $objects {list object $name}]
  }

  # Both sides and both edges where the command names neither
  if {[dict exists $sides $command]} {
    set named [lmap flag [dict get $sides $command] {expr {$flag in $flags ? $flag : [continue]}}]
    if {![llength $named]} {
      set named [dict get $sides $command]
    }
    set flags [lmap flag $flags {expr {$flag in [dict get $sides $command] ? [continue] : $flag}}]
    lappend fields $named
  }
  if {$command in $edges} {
    set named [lmap flag {-rise -fall} {expr {$flag in $flags ? $flag : [continue]}}]
    if {![llength $named]} {
      set named {-rise -fall}
    }
    set flags [lmap flag $flags {expr {$flag in {-rise -fall} ? [continue] : $flag}}]
    lappend fields $named
  }
  foreach combination [combinations $fields] {
    dict set entries $recording [list $command [lsort $flags] $values {*}$combination] 1
  }
}

foreach command $commands {
  set origin [namespace origin ::$command]
  rename ::$command {}
  proc ::$command {args} [string map [list COMMAND $command ORIGIN $origin] {
    record COMMAND $args
    if {$::applying} {
      ORIGIN {*}$args
    }
  }]
}

# SOURCE AND HAND-OFF
set entries [dict create source {} handoff {}]
set recording source
set applying 1
source $source_sdc
set recording handoff
set applying 0
source $handoff_sdc

# COMPARISON
set handle [open $reports/sdc_$mode.txt w]
set line [format "%-22s %8s %8s %8s %8s" command source hand-off missing extra]
puts $handle $line
puts $line
set failures 0
set differences {}
foreach command $commands {
  set source_entries [lsearch -all -inline -index 0 [dict keys [dict get $entries source]] $command]
  set handoff_entries [lsearch -all -inline -index 0 [dict keys [dict get $entries handoff]] $command]
  set missing [lmap entry $source_entries {expr {[dict exists $entries handoff $entry] ? [continue] : $entry}}]
  set extra [lmap entry $handoff_entries {expr {[dict exists $entries source $entry] ? [continue] : $entry}}]
  if {![llength $source_entries] && ![llength $handoff_entries]} {
    continue
  }
  set line [format "%-22s %8d %8d %8d %8d" $command [llength $source_entries] [llength $handoff_entries] \
    [llength $missing] [llength $extra]]
  puts $handle $line
  puts $line
  incr failures [expr {[llength $missing] + [llength $extra]}]
  foreach entry [lrange $missing 0 19] {
    lappend differences "missing: $entry"
  }
  foreach entry [lrange $extra 0 19] {
    lappend differences "extra: $entry"
  }
}
puts $handle "\nEntries are counted by object, edge and side. $mode mode, $source_sdc against $handoff_sdc."
foreach difference $differences {
  puts $handle $difference
  puts $difference
}
close $handle
if {![dict size [dict get $entries source]] || ![dict size [dict get $entries handoff]]} {
  error "sdc check: no constraints read in $mode mode"
}
if {$failures} {
  error "sdc check: $failures entries of $mode mode differ between $source_sdc and $handoff_sdc"
}
