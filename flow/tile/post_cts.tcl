# Constraints on the built tree
# The port delays count from the mean clock arrival at the registers, which exists only now,
# so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose

# Supplies of the clock and repair buffers
global_connect
