set design $::env(DESIGN)
set build $::env(BUILD)/place
file mkdir $build

# DESIGN
read_db $::env(BUILD)/floorplan/$design.odb
source flow/libraries.tcl
source flow/hooks.tcl
read_sdc $::env(FUNC_SDC)
source $::env(RC_SETUP)
set_dont_use $::env(PNR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# MEMORY OUTPUT REGISTERS
source flow/memory_registers.tcl

# GLOBAL PLACEMENT
source flow/tie_cells.tcl
hold_tie_nets
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# TIE CELLS
split_tie_nets

# SPARE CELLS
source flow/spare_cells.tcl

# SCAN STITCH
source flow/scan_stitch.tcl

# CLOCK ROOTS
source flow/clock_roots.tcl

# PORT BUFFERS
# Ports under case analysis get no buffer from buffer_ports, so the scan enable and test mode get theirs by hand
buffer_ports
foreach port {scan_en test_mode} {
  insert_buffer -net [[[ord::get_db_block] findBTerm $port] getNet] -buffer_cell sg13g2_buf_4 \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

# REPAIR
# Synthesis left its wide trees to placement, so setup is repaired here once before legalizing
set repair_design_args {}
run_hook place_repair
estimate_parasitics -placement
repair_design {*}$repair_design_args
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# REPORTS
source flow/timing_report.tcl

# SAVE
write_db $build/$design.odb
write_def $build/$design.def
write_verilog $build/$design.v
