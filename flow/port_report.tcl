set design $::env(DESIGN)
set stage $::env(BUILD)/$::env(LAYOUT_STAGE)
set reports $::env(BUILD)/reports
file mkdir $reports

# DESIGN
set ::clock_tree_built 1
read_db $stage/$design.odb
set parasitics $stage
source flow/scenes.tcl

# INTERFACES
# Name, mode, direction, ports and the budget as the constraints give it (latest, earliest)
set interfaces {
  {north "AXI inputs" func input {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast} {4.0 0.4}}
  {north "AXI outputs" func output {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_rready} {3.6 0.0}}
  {east "video outputs" func output {vid_rgb[*] vid_hs vid_vs vid_de} {5.4 -0.3}}
  {west "APB inputs" func input {PSEL PENABLE PWRITE PADDR[*] PWDATA[*]} {8.0 0.0}}
  {west "APB outputs" func output {PRDATA[*] PREADY PSLVERR irq} {8.0 0.0}}
  {west "scan inputs" shift input {scan_in[*] scan_en} {16.0 0.0}}
  {west "scan outputs" shift output {scan_out[*]} {16.0 0.0}}
}

# WORST SLACK BY INTERFACE AND CORNER
set handle [open $reports/ports.txt w]
set line [format "%-6s %-14s %-6s %7s %7s" edge interface mode "latest" earliest]
foreach corner $::env(CORNERS) {
  append line [format " %9s %9s" "setup $corner" "hold $corner"]
}
puts $handle $line
puts $line
set failures 0
foreach interface $interfaces {
  lassign $interface edge name mode direction patterns budget
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} {
      puts "port report: $pattern matches no port"
      incr failures
    }
    lappend ports {*}$matched
  }
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set line [format "%-6s %-14s %-6s %7.1f %7.1f" $edge $name $mode {*}$budget]
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      set worst [lindex [find_timing_paths -scenes ${mode}_$corner $side $ports -path_delay $delay \
        -group_path_count 1 -sort_by_slack] 0]
      if {$worst eq ""} {
        append line [format " %9s" none]
        incr failures
        continue
      }
      set slack [sta::time_sta_ui [$worst slack]]
      append line [format " %9.3f" $slack]
      if {$slack < 0.0} {
        incr failures
      }
    }
  }
  puts $handle $line
  puts $line
}
puts $handle "\nWorst slack in ns of the paths from each interface's inputs or to its outputs, with each corner's\
own extraction. Budgets in ns after the mean register clock arrival."
close $handle
if {$failures} {
  error "port report: $failures ports or interface and corner checks match nothing, have no path or miss"
}
