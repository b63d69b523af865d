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
  set tap($query) [find_net $name]
  set tap_polarity($query) $polarity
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

set irq_register [register_of u_regs.irq]
set enable_register [register_of u_regs.irq_enable]
set error_register [register_of u_regs.axi_error_flag]
set data_register [register_of {u_regs.rsp_rdata[9]}]
set write_data [find_net {u_apb.req_wdata[9]}]
set write [find_net u_apb.req_write]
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
proc take_spare {master_name} {
  foreach group $::groups {
    foreach inst $::members($group) {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      if {[info exists ::taken([$inst getName])] || ![spare_is_free $inst $group]} {
        continue
      }
      set ::taken([$inst getName]) 1
      if {$group ni $::used_groups} {
        lappend ::used_groups $group
      }
      return $inst
    }
  }
  error "eco connect: no free $master_name among the core's spare groups"
}

# CONNECTIONS
# Each pin leaves its tie or old net for the net named; the nets on either side are routed again
set changed {}
set connections {}
proc join_pin {inst pin net role} {
  set term [$inst findITerm $pin]
  set old [$term getNet]
  if {$old ne "NULL"} {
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

# FLAG AND ENABLE REGISTERS
# Spare flops keep their clock, scan input and scan enable; data and reset leave the ties
set flag_register [take_spare sg13g2_sdfrbpq_1]
set enable_register_new [take_spare sg13g2_sdfrbpq_1]
set flag [[$flag_register findITerm Q] getNet]
set enable [[$enable_register_new findITerm Q] getNet]
join_pin $flag_register RESET_B $reset_net "frame flag reset"
join_pin $enable_register_new RESET_B $reset_net "frame enable reset"

# STATUS.frame: set by a frame start, which wins over a clearing write of bit 9
set status_select_n [gate sg13g2_nand2_1 [list A $tap(low_half_page) B $tap(word_one)] status_select_n "STATUS select"]
set store_bit_n [gate sg13g2_nand2_1 [list A $tap(store) B $write_data] store_bit_n "STATUS clear"]
set clear [gate sg13g2_nor2_1 [list A $status_select_n B $store_bit_n] clear "STATUS clear"]
set clear_n [gate sg13g2_inv_1 [list A $clear] clear_n "STATUS clear"]
set flag_next_n [gate sg13g2_a21oi_1 [list A1 $flag A2 $clear_n B1 $tap(frame_start)] flag_next_n "frame flag"]
set flag_next [gate sg13g2_inv_1 [list A $flag_next_n] flag_next "frame flag"]
join_pin $flag_register D $flag_next "frame flag"

# IRQ_ENABLE.frame: loaded with bit 9 by the register's write strobe
if {$tap_polarity(irq_enable_write) eq "inverted"} {
  set mux_pins [list A0 $write_data A1 $enable S $tap(irq_enable_write)]
} else {
  set mux_pins [list A0 $enable A1 $write_data S $tap(irq_enable_write)]
}
set enable_next [gate sg13g2_mux2_1 $mux_pins enable_next "frame enable"]
join_pin $enable_register_new D $enable_next "frame enable"

# Interrupt level: the new term joins the old D
set irq_next_n [gate sg13g2_a21oi_1 [list A1 $flag A2 $enable B1 $irq_next_old] irq_next_n "interrupt level"]
set irq_next [gate sg13g2_inv_1 [list A $irq_next_n] irq_next "interrupt level"]
join_pin $irq_register D $irq_next "interrupt level"

# Read data bit 9: STATUS and IRQ_ENABLE reads of the low page load their bit on an accepted read. Both
# registers read 0 on bit 9 in release 1.1, so the term joins the old D.
set status_select [gate sg13g2_inv_1 [list A $status_select_n] status_select "read data 9"]
set read_flag_n [gate sg13g2_nand2_1 [list A $status_select B $flag] read_flag_n "read data 9"]
set read_enable_n [gate sg13g2_nand2_1 [list A $tap(irq_enable_select) B $enable] read_enable_n "read data 9"]
set read_bit [gate sg13g2_nand2_1 [list A $read_flag_n B $read_enable_n] read_bit "read data 9"]
set read_load_n [gate sg13g2_nand2_1 [list A $read_bit B $tap(accept)] read_load_n "read data 9"]
set read_term [gate sg13g2_nor2_1 [list A $read_load_n B $write] read_term "read data 9"]
set data_next_n [gate sg13g2_nor2_1 [list A $data_next_old B $read_term] data_next_n "read data 9"]
set data_next [gate sg13g2_inv_1 [list A $data_next_n] data_next "read data 9"]
join_pin $data_register D $data_next "read data 9"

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
  puts [format "eco connect: hold slack %.3f ns at %s/D" $slack [$register getName]]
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
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set handle [open $build/nets.txt w]
puts $handle [join $changed \n]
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
