set design $::env(DESIGN)
set start $::env(RELEASE_BUILD)
set build $::env(BUILD)/connect
file mkdir $build

# DESIGN
set ::clock_tree_built 1
read_db $start/eco/$design.odb
set parasitics $start/eco
source flow/scenes.tcl
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# TAPS
# Nets of release 1.1 that compute the decodes and strobes that the change needs, found by their function
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "eco connect: no net $name"
  }
  return $net
}

set handle [open $::env(ECO_TAPS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] query name polarity
  if {![info exists tap($query)]} {
    set tap($query) [find_net $name]
    set tap_polarity($query) $polarity
  }
  if {$polarity eq "true"} {
    lappend candidates($query) [find_net $name]
  }
}
close $handle
foreach query {store accept low_half_page word_one irq_enable_select frame_start} {
  if {$tap_polarity($query) ne "true"} {
    error "eco connect: $query is found only inverted"
  }
}

# Registers by their output nets
proc register_of {net_name} {
  foreach term [[find_net $net_name] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  error "eco connect: no register drives $net_name"
}

# Of the nets that compute a tap, the one whose driver is nearest the group in use, with a load to spare
proc loads_of {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc tap_near {query} {
  lassign $::group_place($::current_group) group_x group_y
  set best ""
  foreach net $::candidates($query) {
    if {[loads_of $net] >= $::env(ECO_MAX_FANOUT)} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        lassign [$term getAvgXY] found x y
        set distance [expr {hypot($x / double($::unit) - $group_x, $y / double($::unit) - $group_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "eco connect: every net that computes $query is at its fanout limit"
  }
  return $best
}

set irq_register [register_of u_regs.irq]
set enable_register [register_of u_regs.irq_enable]
set error_register [register_of u_regs.axi_error_flag]
set data_register [register_of {u_regs.rsp_rdata[9]}]
# A register's own output is a tap too, beside the buffered copies that compute it
lappend candidates(write_data) [find_net {u_apb.req_wdata[9]}]
lappend candidates(write) [find_net u_apb.req_write]
set irq_next_old [[$irq_register findITerm D] getNet]
set data_next_old [[$data_register findITerm D] getNet]

# The reset of the interrupt register's neighbours with the fewest loads
set reset_net ""
foreach register [list $irq_register $enable_register $error_register] {
  set net [[$register findITerm RESET_B] getNet]
  if {$reset_net eq "" || [llength [$net getITerms]] < [llength [$reset_net getITerms]]} {
    set reset_net $net
  }
}

# SPARE GROUPS
# Core-domain groups by distance from the register file's interrupt and status registers
set centre_x 0
set centre_y 0
foreach register [list $irq_register $enable_register $error_register $data_register] {
  lassign [$register getLocation] x y
  set centre_x [expr {$centre_x + $x / 4.0 / $unit}]
  set centre_y [expr {$centre_y + $y / 4.0 / $unit}]
}
set groups {}
set handle [open $start/place/spare_groups.tsv]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] group x y domain flop
  if {$domain eq "clk_core"} {
    lappend groups [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $group]
    set group_place($group) [list $x $y]
  }
}
close $handle
set groups [lmap entry [lsort -real -index 0 $groups] { lindex $entry 1 }]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
    lappend members($group) $inst
  }
}

# A spare is free while every input is on its group's tie and its output drives nothing
proc spare_is_free {inst group} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {[$term getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$term isInputSignal] && [$term getMTerm] ne "NULL"} {
      set pin [[$term getMTerm] getName]
      if {$pin in {CLK SCD SCE}} {
        continue
      }
      if {$net eq "NULL" || ![string match "${group}_*" [$net getName]]} {
        return 0
      }
    } elseif {[$term isOutputSignal] && $net ne "NULL" && ![string match *sdf* [[$inst getMaster] getName]]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  return 1
}

set used_groups {}
# Each part of the change is built in one group, the free one nearest the register that it serves, so that its
# own nets stay inside the group
proc use_group {register} {
  lassign [$register getLocation] x y
  set best ""
  foreach group $::groups {
    if {$group in $::used_groups} {
      continue
    }
    lassign $::group_place($group) group_x group_y
    set distance [expr {hypot($group_x - $x / double($::unit), $group_y - $y / double($::unit))}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco connect: no free spare group left"
  }
  lappend ::used_groups $best
  set ::current_group $best
  return $best
}

proc take_spare {master_name} {
  foreach group [list $::current_group] {
    foreach inst $::members($group) {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      if {[info exists ::taken([$inst getName])] || ![spare_is_free $inst $group]} {
        continue
      }
      set ::taken([$inst getName]) 1
      return $inst
    }
  }
  error "eco connect: no free $master_name among the core's spare groups"
}

# CONNECTIONS
# Each pin leaves its tie or old net for the net named; the nets on either side are routed again
set changed {}
set connections {}
set opened {}
proc join_pin {inst pin net role} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old eq "NULL"} {
    lappend ::opened [list [$inst getName] $pin]
  } else {
    if {$old eq $net} {
      return
    }
    lappend ::changed [$old getName]
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $term disconnect
    $old setDoNotTouch $held
  }
  $term connect $net
  lappend ::changed [$net getName]
  lappend ::connections [list [$inst getName] [[$inst getMaster] getName] $pin [$net getName] $role]
}

proc new_net {name} {
  set net [odb::dbNet_create $::block "frame_irq_$name"]
  $net setSigType SIGNAL
  return $net
}

# One spare gate: inputs by pin, output to a new net
proc gate {master pins output role} {
  set inst [take_spare $master]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    join_pin $inst $pin $net $role
  }
  set net [new_net $output]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      join_pin $inst [[$term getMTerm] getName] $net $role
    }
  }
  return $net
}

# READ DATA BIT 9
# STATUS and IRQ_ENABLE reads of the low page load their bit on an accepted read. Both registers read 0 on bit 9
# in release 1.1, so the term joins the old D. The read path is the longest, so its group is chosen first.
set read_group [use_group $data_register]
set flag_group [use_group $error_register]
set flag_register [take_spare sg13g2_sdfrbpq_1]
set enable_group [use_group $irq_register]
set enable_register_new [take_spare sg13g2_sdfrbpq_1]
set flag [[$flag_register findITerm Q] getNet]
set enable [[$enable_register_new findITerm Q] getNet]

set current_group $read_group
set status_select_n [gate sg13g2_nand2_1 [list A [tap_near low_half_page] B [tap_near word_one]] read_status_select_n \
  "read data 9"]
set flag_n [gate sg13g2_inv_1 [list A $flag] read_flag_n "read data 9"]
set status_bit [gate sg13g2_nor2_1 [list A $status_select_n B $flag_n] read_status_bit "read data 9"]
# Enable term and status term in one AND-OR-invert
set read_bit_n [gate sg13g2_a21oi_1 [list A1 [tap_near irq_enable_select] A2 $enable B1 $status_bit] read_bit_n \
  "read data 9"]
set write_n [gate sg13g2_inv_1 [list A [tap_near write]] read_write_n "read data 9"]
set read_accept_n [gate sg13g2_nand2_1 [list A [tap_near accept] B $write_n] read_accept_n "read data 9"]
set read_term [gate sg13g2_nor2_1 [list A $read_bit_n B $read_accept_n] read_term "read data 9"]
# The old D selects itself when high, so the mux is an OR
set data_next [gate sg13g2_mux2_1 [list A0 $read_term A1 $data_next_old S $data_next_old] data_next "read data 9"]
join_pin $data_register D $data_next "read data 9"

# FLAG AND ENABLE REGISTERS
# Spare flops keep their clock, scan input and scan enable; data and reset leave the ties
join_pin $flag_register RESET_B $reset_net "frame flag reset"
join_pin $enable_register_new RESET_B $reset_net "frame enable reset"

# STATUS.frame: set by a frame start, which wins over a clearing write of bit 9
set current_group $flag_group
set status_select_n [gate sg13g2_nand2_1 [list A [tap_near low_half_page] B [tap_near word_one]] status_select_n "STATUS clear"]
set store_bit_n [gate sg13g2_nand2_1 [list A [tap_near store] B [tap_near write_data]] store_bit_n "STATUS clear"]
set clear [gate sg13g2_nor2_1 [list A $status_select_n B $store_bit_n] clear "STATUS clear"]
set clear_n [gate sg13g2_inv_1 [list A $clear] clear_n "STATUS clear"]
set flag_next_n [gate sg13g2_a21oi_1 [list A1 $flag A2 $clear_n B1 [tap_near frame_start]] flag_next_n "frame flag"]
set flag_next [gate sg13g2_inv_1 [list A $flag_next_n] flag_next "frame flag"]
join_pin $flag_register D $flag_next "frame flag"

# IRQ_ENABLE.frame: loaded with bit 9 by the register's write strobe
set current_group $enable_group
if {$tap_polarity(irq_enable_write) eq "inverted"} {
  set mux_pins [list A0 [tap_near write_data] A1 $enable S $tap(irq_enable_write)]
} else {
  set mux_pins [list A0 $enable A1 [tap_near write_data] S $tap(irq_enable_write)]
}
set enable_next [gate sg13g2_mux2_1 $mux_pins enable_next "frame enable"]
join_pin $enable_register_new D $enable_next "frame enable"

# Interrupt level: the new term joins the old D
set irq_next_n [gate sg13g2_a21oi_1 [list A1 $flag A2 $enable B1 $irq_next_old] irq_next_n "interrupt level"]
set irq_next [gate sg13g2_inv_1 [list A $irq_next_n] irq_next "interrupt level"]
join_pin $irq_register D $irq_next "interrupt level"

if {[llength $used_groups] > $::env(ECO_SPARE_GROUPS_MAX)} {
  error "eco connect: [llength $used_groups] spare groups used, at most $::env(ECO_SPARE_GROUPS_MAX) allowed"
}

# HOLD
# New paths are timed at the fast corner with the old nets' extraction and no wire on the new ones, which
# understates their delay. An endpoint short of the margin takes its group's spare delay cell ahead of D.
set scenes {}
foreach mode $::env(MODES) {
  foreach corner $::env(CORNERS) {
    lappend scenes ${mode}_$corner
  }
}
set endpoints [list $flag_register $enable_register_new $irq_register $data_register]
foreach register $endpoints {
  set paths [find_timing_paths -to [get_pins -of_objects [get_cells [$register getName]] -filter "name == D"] \
    -path_delay min -scenes $scenes -sort_by_slack]
  if {![llength $paths]} {
    error "eco connect: no hold path to [$register getName]/D"
  }
  set slack [get_property [lindex $paths 0] slack]
  set setup_paths [find_timing_paths -to [get_pins -of_objects [get_cells [$register getName]] -filter "name == D"] \
    -path_delay max -scenes $scenes -sort_by_slack]
  puts [format "eco connect: hold slack %.3f ns, setup slack %.3f ns at %s/D" $slack \
    [get_property [lindex $setup_paths 0] slack] [$register getName]]
  if {$slack < $::env(ECO_HOLD_MARGIN)} {
    set term [$register findITerm D]
    set net [$term getNet]
    set delayed [gate sg13g2_dlygate4sd3_1 [list A $net] "delay_[llength $connections]" "hold delay"]
    join_pin $register D $delayed "hold delay"
  }
}

# WIRING
# Every net whose pins changed loses its wiring and is routed again on its own
set changed [lsort -unique $changed]
foreach name $changed {
  set loads [loads_of [$block findNet $name]]
  if {$loads > $::env(ECO_MAX_FANOUT)} {
    error "eco connect: $name drives $loads loads, over the limit of $::env(ECO_MAX_FANOUT)"
  }
}
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set handle [open $build/nets.txt w]
puts $handle [join $changed \n]
close $handle
# Pins that were open, which the router may find covered by held wiring
set handle [open $build/pins.txt w]
foreach pin $opened {
  puts $handle [join $pin]
}
close $handle
set handle [open $build/connections.tsv w]
puts $handle "instance\tcell\tpin\tnet\trole"
foreach row $connections {
  puts $handle [join $row \t]
}
close $handle
puts "eco connect: [llength $connections] connections on [llength [array names taken]] spare cells of\
  [llength $used_groups] groups ([join $used_groups {, }]), [llength $changed] nets to route"

# Cells and nets still kept from repair, which a DEF does not carry
set handle [open $build/dont_touch.txt w]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $handle "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $handle "net [$net getName]"
  }
}
close $handle

write_def $build/$design.def
write_db $build/$design.odb
write_verilog $build/$design.v
