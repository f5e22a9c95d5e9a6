source $::env(FLOW_LIB)/clock.tcl
source [file join [file dirname [info script]] clock_arrival.tcl]

hang_sram_clocks

# a context table's clock pin loads its leaf enough to delay that leaf's flops by about
# 50 ps, so each table gets a leaf buffer of its own beside the leaf that it was hung on
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
foreach entry $::sram_clocks {
  set inst_name [lindex $entry 0]
  set pin [[$block findInst $inst_name] findITerm clk]
  set leaf [[[$pin getNet] getFirstOutput] getInst]
  set parent [[$leaf findITerm A] getNet]
  set buffer [odb::dbInst_create $block $master clk_leaf_[string map {. _} $inst_name]]
  $buffer setLocation {*}[$leaf getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_[$buffer getName]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
  utl::info FLW 956 "$inst_name clock on its own leaf buffer below [$parent getName]"
}

# port budgets count from the mean arrival of the built tree, so the constraints are read again
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(FLOW_SDC)
estimate_parasitics -placement

# registers on a branch net
# a few registers hang on a net that also drives leaf buffers, and get a leaf buffer of
# their own so that they can be padded alone
split_branch_registers

# leaf padding
# leaves far from their branch of the register tree arrive up to 80 ps after the nearest
# ones
pad_early_leaves

# balance at the slow corner
# a stage of delay goes in ahead of the register tree, or ahead of both trunk arms when the
# registers are the late side; the slice's tree is a buffer tree as well, so the fast
# corner follows closely. In run c01 the routed top registers came out 16 ps earlier
# than this placement estimate while the slice registers matched their view, so the top
# registers are taken to at least 16 ps past the slice registers here, and at most one
# stage further
set routed_offset 16
set shortfall [expr {[dict get [balance_report] slow] + $routed_offset}]
if {$shortfall > 0} {
  set early {clk_registers_root}
} else {
  set early {clk_trunk_west clk_trunk_east}
}
set added 0
while {($early eq "clk_registers_root" && $shortfall > 0) || ($early ne "clk_registers_root" && $shortfall < -30)} {
  if {$added == 20} {
    utl::error FLW 953 [format "clock sides still %.1f ps apart after 20 delay stages" $shortfall]
  }
  delay_stage $early
  incr added
  set shortfall [expr {[dict get [balance_report] slow] + $routed_offset}]
}
utl::info FLW 955 [format "%d delay stages ahead of %s, top registers %.1f ps past the target at the slow corner" \
  $added [join $early " and "] [expr {-$shortfall}]]

# scan chains in clock leaf order
source $::env(FLOW_LIB)/stitch.tcl
source $::env(SCAN_CHAINS_TCL)
restitch_by_leaf $chains
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
balance_report
