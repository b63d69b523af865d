# Setup repair on the global routes changes only the cells of failing paths, as after the tree
set repair_timing_args -few_cells
