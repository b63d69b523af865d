set build $::env(BUILD)/synth
file mkdir $build

# LIBRARIES
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(TOOL_THREADS)

# RULES
# Registers keep the RTL's names and values, so that sign-off pairs them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

synthesize -stages $build/stages
report_results
report_results > $build/results.rpt
report_cell_usage -flat > $build/cells.rpt
report_estimate > $build/estimate.rpt
report_checks -path_count 20 > $build/timing.rpt
write_netlist $build/$::env(DESIGN).v
