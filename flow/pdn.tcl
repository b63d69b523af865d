# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, and the chip's TopMetal2 feeds them from above
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins $::env(STRAP_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $::env(STRAP_LAYER) -width $::env(STRAP_WIDTH) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers [list Metal1 $::env(STRAP_LAYER)]

# MEMORY GRID
# The memories' supplies run upright on Metal4, so horizontal Metal5 straps cross them under the TopMetal1 straps
define_pdn_grid -name memory -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid memory -layer $::env(MACRO_STRAP_LAYER) -width $::env(MACRO_STRAP_WIDTH) \
  -pitch $::env(MACRO_STRAP_PITCH) -offset [expr {$::env(MACRO_STRAP_PITCH) / 4}]
add_pdn_connect -grid memory -layers [list Metal4 $::env(MACRO_STRAP_LAYER)]
add_pdn_connect -grid memory -layers [list $::env(MACRO_STRAP_LAYER) $::env(STRAP_LAYER)]

pdngen
