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
split_far_registers 30

# leaf padding
# leaves far from their branch of the register tree arrive up to 80 ps after the nearest
# ones
pad_early_leaves

# balance at the slow corner
# a stage of delay goes in ahead of the register tree, or ahead of both trunk arms when the
# registers are the late side, and the last stage's size is then chosen to land nearest
# the target; the slice's tree is a buffer tree as well, so the fast corner follows closely.
# In run c01 the routed top registers came out 16 ps earlier than this placement estimate
# while the slice registers matched their view. The flat session counts the top's port
# budgets from a slice register, so the top registers are aimed 5 ps ahead of the slice
# registers after routing: in c01, 23 ps ahead, an input path missed setup by 8.2 ps, and
# in a trial 19 ps behind, the scan_in[5] input missed hold by 15.4 ps.
set target_offset [expr {16 - 5}]
set shortfall [expr {[dict get [balance_report] slow] + $target_offset}]
if {$shortfall > 0} {
  set early {clk_registers_root}
} else {
  set early {clk_trunk_west clk_trunk_east}
}
# a stage with a short load takes about 30 ps at the slow corner, until one is measured
set stage_delay 30
set added 0
while {abs($shortfall) > $stage_delay / 2} {
  if {$added == 20} {
    utl::error FLW 953 [format "clock sides still %.1f ps apart after 20 delay stages" $shortfall]
  }
  delay_stage $early
  incr added
  set before $shortfall
  set shortfall [expr {[dict get [balance_report] slow] + $target_offset}]
  set stage_delay [expr {abs($before - $shortfall)}]
  if {$shortfall * $before < 0} break
}

# last stage's size
if {$added} {
  set stages [lmap name $early { lindex [dict get $::stages $name] 0 }]
  set best [list [expr {abs($shortfall)}] [[[lindex $stages 0] getMaster] getName]]
  foreach size {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
    foreach stage $stages { $stage swapMaster [[ord::get_db] findMaster $size] }
    estimate_parasitics -placement
    set error [expr {abs([dict get [balance_report] slow] + $target_offset)}]
    if {$error < [lindex $best 0]} { set best [list $error $size] }
  }
  foreach stage $stages { $stage swapMaster [[ord::get_db] findMaster [lindex $best 1]] }
  estimate_parasitics -placement
  set shortfall [expr {[dict get [balance_report] slow] + $target_offset}]
  utl::info FLW 959 "last delay stage sized [lindex $best 1]"
}
utl::info FLW 955 [format "%d delay stages ahead of %s, %.1f ps left at the slow corner against a target %.1f ps past the slice registers" \
  $added [join $early " and "] $shortfall $target_offset]

# scan chains in clock leaf order
source $::env(FLOW_LIB)/stitch.tcl
source $::env(SCAN_CHAINS_TCL)
restitch_by_leaf $chains
source [file join [file dirname [info script]] ports.tcl]
buffer_bare_scan_inputs $chains
foreach port {ins_valid srch_valid resp_ready} {
  rebuild_port_load_trees $port 24 BUFx12f_ASAP7_75t_L
}
estimate_parasitics -placement

# input hold margin, for the repair only
# every input budget counts from the register at the mean clock arrival, which the
# sign-off picks again on the routed top (8 ps earlier than this one on scan_in[5] in run
# c03) and the flat session among the slice registers (14.2 ps short there), so the
# inputs are repaired to 25 ps of hold more than the constraints ask
set input_hold -25
set_input_delay {*}$core -min $input_hold [get_ports {ins_valid ins_header[*] resp_ready}]
set_input_delay {*}$core -min $input_hold [concat $search_inputs $core_scan_in]
set_input_delay {*}$fabric -min $input_hold [concat $ahb_inputs [get_ports {scan_in[6]}]]

# setup, then hold in calls while it improves (hold_calls.tcl)
source $::env(FLOW_LIB)/hold_calls.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
balance_report
