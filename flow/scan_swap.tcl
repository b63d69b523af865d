set block [ord::get_db_block]
set db [ord::get_db]

set twins [dict create]
foreach pair $::env(SCAN_TWINS) {
  lassign [split $pair :] plain scan
  set master [$db findMaster $scan]
  if {$master eq "NULL"} {
    error "scan swap: no master $scan"
  }
  dict set twins $plain $master
}

# SWAP
# Each flop becomes its scan twin under the same name and nets, with SCE on the scan enable. Scan data pins
# stay open until the chains are stitched after global placement.
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
set grown 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $twins [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set twin_master [dict get $twins [$master getName]]
  set twin [odb::dbInst_create $block $twin_master "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  [$twin findITerm SCE] connect $enable
  incr swapped
  incr grown [expr {[$twin_master getWidth] - [$master getWidth]}]
}

set unit [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts [format "scan swap: %d flops, %.0f um2 added" $swapped [expr {double($grown) * $row_height / $unit / $unit}]]
