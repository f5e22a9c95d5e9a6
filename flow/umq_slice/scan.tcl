source $::env(FLOW_LIB)/stitch.tcl
source $::env(SCAN_CHAINS_TCL)

stitch_scan_chains $chains
