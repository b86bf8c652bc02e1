# Timing repair against the built clock tree

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again here. SDC_FILE is unset in
# this stage, so the path comes under a name of our own.
set ::clock_tree_built 1
read_sdc $::env(GWD_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
