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

# PARASITICS
# Where a script names a routed stage, each corner takes that stage's extraction scaled as the sign-off scales it
set corner_wires {}
if {[info exists ::parasitics]} {
  foreach corner $::env(CORNERS) {
    read_spef -name ${corner}_wires $::parasitics/$::env(DESIGN)_$corner.spef
    dict set corner_wires $corner [list -spef ${corner}_wires]
  }
}
foreach mode $::env(MODES) {
  foreach corner $::env(CORNERS) {
    define_scene ${mode}_$corner -mode $mode -liberty $::env([string toupper $corner]_LIBS) \
      {*}[expr {[dict exists $corner_wires $corner] ? [dict get $corner_wires $corner] : {}}]
  }
}

# The port budgets count from the mean register clock arrival, so the constraints are read again on the
# extracted wires
if {[dict size $corner_wires]} {
  read_constraints
}
set_mode [lindex $::env(MODES) 0]
