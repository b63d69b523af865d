# The scan enable stands under case analysis in the functional constraints, and still needs its buffer tree
set repair_design_args -case_ports
set_opt_config -area_per_period 10 -close_reachable 1
