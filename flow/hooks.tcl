# Steps that need commands of one router's own are kept apart, in the folder that FLOW_HOOKS names
proc run_hook {name} {
  set path $::env(FLOW_HOOKS)/$name.tcl
  if {[file exists $path]} {
    uplevel #0 [list source $path]
  }
}
