# Parasitics of a routed stage, extracted as the sign-off extracts them: OpenROAD's extractor with the kit's
# rules file and the technology LEF's via resistance. The corners then take the sign-off's capacitance scaling.
set stage $::env(BUILD)/$::env(EXTRACT_STAGE)

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $stage/$::env(DESIGN).def

# EXTRACTION
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $stage/$::env(DESIGN).spef
