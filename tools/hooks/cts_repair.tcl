# The scan enable stands under case analysis in the functional constraints, and still needs its buffer tree
set repair_design_args -case_ports
set_opt_config -area_per_period 10 -close_reachable 1
# Setup repair after the tree changes only the cells of failing paths: sizing every cell together took 1.3% of
# area for a reset recovery chain (run r51), which left the cells over their budget
set repair_timing_args -few_cells
