# Setup repair on the global placement
# The stock flow repairs timing only after the clock tree. A pass here keeps the placed
# database close to timing, so the tree and the early sign-off start from it. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup

# Supplies of the buffers that repair added
global_connect
