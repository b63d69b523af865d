# The scan enable stands under case analysis in the functional constraints, and still needs its buffer tree
set repair_design_args -case_ports

# The core has room to spare, so setup repair may buy time with area and closes every end within reach
set_opt_config -area_per_period 10 -close_reachable 1
