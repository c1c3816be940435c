# Timing repair against the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only name once the tree exists. They are read again
# here, and the tree step's own repair is skipped.
set ::clock_tree_built 1
source $::env(BLUETAIL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# tree and repair buffers onto the supply nets
global_connect
