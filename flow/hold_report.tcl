set design $::env(DESIGN)
set stage $::env(BUILD)/$::env(LAYOUT_STAGE)
set reports $::env(BUILD)/reports
file mkdir $reports

# DESIGN
set ::clock_tree_built 1
read_db $stage/$design.odb
set parasitics $stage
source flow/scenes.tcl
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

proc area {inst} {
  global unit
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}
}

# STANDARD-CELL AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [lsearch -exact $::env(FILL_CELLS) $master] >= 0} {
    continue
  }
  set cell_area [expr {$cell_area + [area $inst]}]
}

# HOLD BUFFERS
# The cells that hold repair added in every stage, as far as they are still in the layout
set hold_area 0.0
set hold_count 0
set listed 0
set handle [open $stage/hold_cells.txt r]
foreach line [split [read $handle] \n] {
  if {[llength $line] != 2} {
    continue
  }
  incr listed
  set inst [$block findInst [lindex $line 0]]
  if {$inst ne "NULL"} {
    set hold_area [expr {$hold_area + [area $inst]}]
    incr hold_count
  }
}
close $handle
set share [expr {100.0 * $hold_area / $cell_area}]

# TABLE BY MODE AND CORNER
set handle [open $reports/hold.txt w]
set line [format "%-6s %-6s %14s %12s %14s  %s" mode corner "buffers (um2)" "share (%)" "hold WNS (ns)" result]
puts $handle $line
puts $line
set failures 0
foreach mode $::env(MODES) {
  foreach corner $::env(CORNERS) {
    set worst [lindex [find_timing_paths -scenes ${mode}_$corner -path_delay min -group_path_count 1 -sort_by_slack] 0]
    if {$worst eq ""} {
      error "hold report: no hold check in ${mode}_$corner"
    }
    set slack [sta::time_sta_ui [$worst slack]]
    set result pass
    if {$slack < 0.0 || $share >= $::env(HOLD_BUFFER_SHARE_MAX)} {
      set result FAIL
      incr failures
    }
    set line [format "%-6s %-6s %14.0f %12.2f %14.3f  %s" $mode $corner $hold_area $share $slack $result]
    puts $handle $line
    puts $line
  }
}
puts $handle [format "\n%d hold cells of %d listed remain, in %.0f um2 of standard cells; limit %s%% of the cell area." \
  $hold_count $listed $cell_area $::env(HOLD_BUFFER_SHARE_MAX)]
close $handle
if {$failures} {
  error "hold report: $failures mode and corner pairs fail hold or the buffer budget"
}
