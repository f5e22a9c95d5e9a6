source $::env(FLOW_LIB)/clock.tcl
hang_sram_clocks

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FLOW_SDC)
estimate_parasitics -placement

# leaf padding
# the registers below the clock gates arrive about 80 ps ahead of the SRAM clock pins at
# the fast corner, which left hold misses on the pool write data that the hold buffers
# could mend only on the nets shared with the setup-critical picks
split_branch_registers
pad_early_leaves

# scan chains in clock leaf order
source $::env(FLOW_LIB)/stitch.tcl
source $::env(SCAN_CHAINS_TCL)
restitch_by_leaf $chains
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
