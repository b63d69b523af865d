set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop's domain is the port behind its clock, traced through buffers, clock gates and the root mux's functional arm
proc clock_port {net} {
  global clock_ports
  set start $net
  if {[info exists clock_ports($start)]} {
    return $clock_ports($start)
  }
  set port ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_mux2_* { set net [[$driver findITerm A0] getNet] }
      sg13g2_slgcp_* { set net [[$driver findITerm CLK] getNet] }
      sg13g2_buf_* - sg13g2_inv_* { set net [[$driver findITerm A] getNet] }
      default { set net NULL }
    }
  }
  set clock_ports($start) $port
  return $port
}

# FLOPS
set scan_masters {}
foreach pair $::env(SCAN_TWINS) {
  lappend scan_masters [lindex [split $pair :] 1]
}
set flop_list $build/scan_flops.tsv
set handle [open $flop_list w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set name [$inst getName]
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  set first [string match $::env(SYNC_FIRST_STAGE) [string map {\\ {}} $name]]
  lassign [$inst getLocation] x y
  puts $handle [join [list $name [expr {$x / double($unit)}] [expr {$y / double($unit)}] $domain $first] \t]
}
close $handle

# CHAINS
set chain_list $build/scan_chains.tsv
puts [exec python3 flow/scan_stitch.py --flops $flop_list --chains $::env(SCAN_CHAINS) \
  --max-length $::env(SCAN_CHAIN_MAX) --balance $::env(SCAN_BALANCE) --group $::env(SCAN_GROUP) --out $chain_list]

set lockup_master [$db findMaster $::env(SCAN_LOCKUP)]
lassign $::env(SCAN_TIE_HIGH) tie_cell tie_pin
set tie_master [$db findMaster $tie_cell]

proc finish_chain {number tail} {
  global block
  set port [$block findBTerm "scan_out\[$number\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $tail

  # The tie and buffers that drove the port in the RTL's stand-in go once nothing else reads them
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      break
    }
    odb::dbNet_destroy $old
    set old NULL
    if {$driver ne "" && [regexp {^sg13g2_(tie|buf_)} [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set old [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
  }
}

set current -1
set lockups 0
set handle [open $chain_list r]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] number kind name
  if {$number != $current} {
    if {$current >= 0} {
      finish_chain $current $tail
    }
    set current $number
    set port [$block findBTerm "scan_in\[$number\]"]
    set tail [$port getNet]
    if {$tail eq "NULL"} {
      set tail [odb::dbNet_create $block "scan_in\[$number\]"]
      $port connect $tail
    }
  }

  if {$kind eq "flop"} {
    set flop [$block findInst $name]
    [$flop findITerm SCD] connect $tail
    set output [$flop findITerm Q]
    set tail [$output getNet]
    if {$tail eq "NULL"} {
      set tail [odb::dbNet_create $block "scan_q_[$flop getId]"]
      $output connect $tail
    }
    continue
  }

  # A negative latch on the launching flop's clock holds its data for half a cycle into the next domain
  set source [$block findInst $name]
  lassign [$source getLocation] x y
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$lockups"]
  set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$lockups"]
  set high [odb::dbNet_create $block "scan_lockup_high_$lockups"]
  set held [odb::dbNet_create $block "scan_lockup_q_$lockups"]
  [$tie findITerm $tie_pin] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $tail
  [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
  [$latch findITerm Q] connect $held
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set tail $held
  incr lockups
}
close $handle
finish_chain $current $tail
