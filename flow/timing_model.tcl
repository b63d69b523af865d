set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set build $::env(BUILD)/views
file mkdir $build
set source_stage $::env(BUILD)/$::env(VIEW_SOURCE)

# DESIGN
# One corner alone in the session, because with several loaded every view takes the slow corner's clock-to-output
set ::clock_tree_built 1
read_db $source_stage/$design.odb
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}

# CONSTRAINTS
# The driving cells are left out, because the model would count the slow library's port driver into every arc
set mode [lindex $::env(MODES) 0]
set source [open constraints/$mode.sdc r]
set handle [open $build/${design}_${mode}_model.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $handle $line
  }
}
close $handle
close $source
read_sdc $build/${design}_${mode}_model.sdc
read_spef $build/${design}_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner $build/${design}_$corner.lib
