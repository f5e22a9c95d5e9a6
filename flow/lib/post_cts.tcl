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

# SRAM data hold margin, for the flow's repairs only
# in run c03 the SRAM clock pins arrived 27 ps later at FF after routing than this placement
# estimate (a long clock wire of the register tree ahead of the pool), and the pool write
# data missed hold by 9.6 ps at sign-off with the constraints' 10 ps; the flow's repairs
# from here on (this one and the one after global route, which reads the constraints that
# this stage writes) therefore ask 20 ps more hold at every SRAM clock pin than the
# constraints do, which with the repair's own 10 ps margin covers the 19.6 ps that c03
# lost from the repairs' aim (the constraints' 10 ps) to the sign-off. Runs c04 and c05
# asked 30 ps more; their hold buffers on the pool write data also
# delay the oldest-entry pick that shares those nets, and c05 missed setup there by 3.9 ps
# after the routed repair (-16.1 ps at global route). The sign-off, the flat session and
# the views read the constraints as written.
# A pin's uncertainty replaces the clock's for setup as well, so the constraints' setup
# uncertainty is stated again at the same pins: with the hold figure alone, the flow timed
# the pool's data inputs without their 35 ps of setup uncertainty (run 16: +5.1 ps in the
# flow's routed report, -29.9 ps at sign-off), and the check below stops the stage if the
# SRAM inputs' setup slack moves.
set sram_hold_uncertainty 30
set sram_setup_uncertainty 35
proc sram_setup_slack {} {
  set worst 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_macro $inst]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}
set before [sram_setup_slack]
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_macro $inst]} {
    set pin [get_pins [$inst getName]/clk]
    set_clock_uncertainty -setup $sram_setup_uncertainty $pin
    set_clock_uncertainty -hold $sram_hold_uncertainty $pin
  }
}
set after [sram_setup_slack]
if {abs($after - $before) > 0.01} {
  utl::error FLW 963 [format "SRAM input setup slack moved from %.2f to %.2f ps with the hold margin" $before $after]
}
utl::info FLW 964 [format "SRAM clock pins: hold uncertainty %g ps for the repairs, setup slack %.2f ps unchanged" \
  $sram_hold_uncertainty $after]

# input hold margin, for the flow's repairs only
# every input budget counts from the registers' mean clock arrival, which the sign-off
# takes again from the routed slice; in run c05 the input cfg_ctrl[1] missed hold there by
# 0.6 ps after this stage and global route had repaired it with their 10 ps margin, so the
# inputs are repaired to 10 ps of hold more than the constraints ask
set_input_delay {*}$outside -min -10 $inputs

repair_timing_helper
detailed_placement
check_placement -verbose
