# port budgets and the clock trunk rule follow the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
repair_timing_helper
detailed_placement
