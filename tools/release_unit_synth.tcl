lassign $argv top folder
set sources [lrange $argv 2 end]
file mkdir $folder

# LIBRARIES
foreach lib $::env(RELEASE_LIBS) {
  read_liberty $lib
}
foreach lef $::env(RELEASE_LEFS) {
  read_lef $lef
}
set_dont_use $::env(RELEASE_DONT_USE)
set_thread_count 1

# RULES
# Every register of the RTL stays, equal and constant ones too, with its name and polarity, so that the
# equivalence check can pair it with release 1.2's
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $top {*}$sources
synthesize -stages $folder/stages
write_netlist $folder/net.v
