set design $::env(DESIGN)
set build $::env(BUILD)/eco

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_def $build/$design.def
set block [ord::get_db_block]

# Unused spares stay kept from repair
set handle [open $::env(BUILD)/connect/dont_touch.txt]
set count 0
while {[gets $handle line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "eco finish: no $kind $name"
  }
  $object setDoNotTouch 1
  incr count
}
close $handle
puts "eco finish: $count cells and nets kept from repair"

write_db $build/$design.odb
write_verilog $build/$design.v
