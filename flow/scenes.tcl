# LIBRARIES
# The slow cells come first, because their units are the session's
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty $lib
  }
}

# MODES AND SCENES
# Every mode is timed at every corner, so repair sees the shift paths and the fast corner's hold as well
proc read_constraints {} {
  foreach mode $::env(MODES) {
    read_sdc -mode $mode constraints/$mode.sdc
  }
}
read_constraints
foreach mode $::env(MODES) {
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIBS)
  }
}
set_mode [lindex $::env(MODES) 0]
