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
# Each repair stage lists the cells that it added, after those of the stages before it. A cell counts once, and
# only while it is still in the layout.
set listed [dict create]
foreach list_stage [list cts route $::env(LAYOUT_STAGE)] {
  set handle [open $::env(BUILD)/$list_stage/hold_cells.txt r]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 2} {
      error "hold report: line '$line' of $list_stage/hold_cells.txt is not an instance and its cell"
    }
    dict set listed [lindex $line 0] $list_stage
  }
  close $handle
}
if {![dict size $listed]} {
  error "hold report: the hold cell lists are empty"
}
set hold_area 0.0
set hold_count 0
dict for {name list_stage} $listed {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    set hold_area [expr {$hold_area + [area $inst]}]
    incr hold_count
  }
}
set share [expr {100.0 * $hold_area / $cell_area}]
set limit $::env(HOLD_BUFFER_SHARE_MAX)

# TABLE BY MODE AND CORNER
# The same cells serve every mode and corner, so the area is one figure
set rows {}
set failures 0
foreach mode $::env(MODES) {
  foreach corner $::env(CORNERS) {
    set worst [lindex [find_timing_paths -scenes ${mode}_$corner -path_delay min -group_path_count 1 \
      -sort_by_slack] 0]
    if {$worst eq ""} {
      set slack "none"
      set result FAIL
      incr failures
    } else {
      set value [sta::time_sta_ui [$worst slack]]
      set slack [format %.3f $value]
      set result pass
      if {$value < 0.0 || $share > $limit} {
        set result FAIL
        incr failures
      }
    }
    lappend rows [format "%-6s %-6s %14.0f %10.2f %8s %14s  %s" $mode $corner $hold_area $share $limit $slack $result]
  }
}
set handle [open $reports/hold.txt w]
foreach line [concat [list [format "%-6s %-6s %14s %10s %8s %14s  %s" mode corner "buffers (um2)" "share (%)" \
  "(limit)" "hold WNS (ns)" result]] $rows] {
  puts $handle $line
  puts $line
}
puts $handle [format "\n%d hold cells of %d listed remain, in %.0f um2 of standard cells. Hold and removal\
checks, with each corner's own extraction." $hold_count [dict size $listed] $cell_area]
close $handle
if {$failures} {
  error "hold report: $failures mode and corner pairs fail hold or the buffer budget"
}
