# setup repair on the routed database, from its extracted parasitics, by threshold voltage
# swaps only: an SLVT cell has the footprint and pin shapes of its LVT twin, so every wire
# can stay in place. The swaps are chosen here and made in the routed DEF by
# route_swap.tcl; a cell that the resizer added, moved or resized stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

proc extracted_timing {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stem.spef
  read_spef $::env(RESULTS_DIR)/$stem.spef
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

extracted_timing 5_4_before_repair

# the SLVT cell of the same size and function as CELL (CELL itself where it is SLVT), or NULL
proc slvt_twin {cell} {
  return [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|R|SL)$} $cell _ASAP7_75t_SL]]
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] {*}[$inst getLocation]]
}

# the resizer's swaps report each cell to the global router, which must be running, and
# whose incremental route is never ended
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
# 10 ps above what the sign-off asks, so that a swap that the DEF round trip times a little
# differently still passes
repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    utl::error FLW 971 "repair added $name, which has no wires"
  }
  lassign [dict get $before $name] old width height x y
  if {$old eq [$master getName]} continue
  if {[list $x $y] ne [$inst getLocation]} {
    utl::error FLW 972 "$name moved"
  }
  if {$width != [$master getWidth] || $height != [$master getHeight]} {
    # a resize (the resizer's last pass may size up even with the swap sequence) would
    # leave its wires on the wrong pins: the cell takes its old cell's SLVT twin instead
    set twin_master [slvt_twin $old]
    if {$twin_master eq "NULL" || [$twin_master getWidth] != $width || [$twin_master getHeight] != $height} {
      utl::error FLW 972 "$name changed its outline from $old to [$master getName], and $old has no SLVT twin"
    }
    set twin [$twin_master getName]
    utl::info FLW 974 "$name: resize from $old to [$master getName] undone, $twin instead"
    $inst swapMaster $twin_master
    if {$twin eq $old} continue
  }
  incr swapped
  utl::info FLW 973 "$name: $old to [[$inst getMaster] getName]"
}

# slew: the driver of a net over its limit takes its SLVT twin as well
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"] {
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set old [[$inst getMaster] getName]
    set twin_master [slvt_twin $old]
    if {$twin_master eq "NULL" || [$twin_master getName] eq $old} continue
    set twin [$twin_master getName]
    $inst swapMaster $twin_master
    incr swapped
    utl::info FLW 973 "[$inst getName]: $old to $twin, for the slew at $pin_name"
  }
}
utl::info FLW 970 "$swapped cells swapped to another threshold voltage"

# hold at the fast corner by swaps to RVT cells, in the ECO stages only (flow/lib/hold_vt.tcl):
# there the stage routes the clock nets again, and a clock leaf that comes out longer than
# in the base leaves a few short paths below the hold constraint (run e04: -1.6 ps at FF)
if {[env_var_equals ECO_HOLD_VT 1]} {
  if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
    foreach lef $::env(ADDITIONAL_LEFS) {
      if {[string match *_28_R_1x_* [file tail $lef]]} { read_lef -library $lef }
    }
  }
  source $::env(FLOW_LIB)/hold_vt.tcl
  set hold_swaps [hold_vt_repair 2.0 10.0 10]
  utl::info FLW 916 "[llength $hold_swaps] cells swapped to RVT for hold"
}
# timing with the swaps that stand (the extracted parasitics stay annotated)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# a master swap in the database takes the wires off the cell's nets, so the swaps are
# written out here and made in the routed DEF by route_swap.tcl
set stream [open $::env(RESULTS_DIR)/5_4_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set old [lindex [dict get $before $name] 0]
  if {$old ne [[$inst getMaster] getName]} { puts $stream "$name $old [[$inst getMaster] getName]" }
}
close $stream
