# hold repair on a routed database by threshold voltage swaps: a logic cell on a path that
# misses hold at the fast corner takes its RVT twin, which is slower and has the LVT and
# SLVT cells' footprint and pin shapes, so that every wire stays as it is. Sourced by
# route_repair.tcl in the ECO stages, whose configuration reads the RVT cells' LEF and
# Liberty (flow/umq_slice/config.mk); the RVT cells are otherwise don't-use.
#
# hold_vt_repair(margin, setup margin, passes): swaps until no endpoint is below the margin
# (ps, above the constraints' zero) or no swap helps. Endpoints on macros are left out,
# since the flow's constraints ask the SRAMs 20 ps more hold than the sign-off's
# (post_cts.tcl). Each endpoint's path is walked from its end; the first logic cell that has
# an RVT twin is swapped, and the swap stands only when the worst setup slack at the slow
# corner through its output stays at least the setup margin; otherwise the next cell back is
# tried. Returns the swaps as a list of {instance old new}.

proc hold_vt_twin {cell} {
  return [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|SL)$} $cell _ASAP7_75t_R]]
}

proc hold_vt_setup_slack {pin} {
  set ends [find_timing_paths -path_delay max -corner slow -through $pin -group_path_count 1]
  if {[llength $ends] == 0} { return 1e9 }
  return [get_property [lindex $ends 0] slack]
}

proc hold_vt_repair {margin setup_margin passes} {
  set swaps {}
  set refused {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    # the path objects do not outlive a change of the netlist, so each endpoint's name,
    # slack and cells are read before any swap
    set work {}
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      if {[get_property $endpoint is_port]} continue
      set end_master [[[sta::sta_to_db_pin $endpoint] getInst] getMaster]
      if {[$end_master isBlock]} continue
      set cells {}
      set points [get_property $end points]
      # from the end back to the first cell after the launching flop's output
      for {set i [expr {[llength $points] - 1}]} {$i > 0} {incr i -1} {
        set pin [get_property [lindex $points $i] pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        lappend cells [get_full_name $pin]
      }
      lappend work [list [get_full_name $endpoint] [get_property $end slack] $cells]
    }
    set open [llength $work]
    set fixed 0
    foreach item $work {
      lassign $item endpoint before cells
      foreach pin_name $cells {
        set pin [get_pins $pin_name]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set name [$inst getName]
        if {$name in $refused} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        set old [$master getName]
        set twin [hold_vt_twin $old]
        if {$twin eq "NULL" || [$twin getName] eq $old} continue
        if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} continue
        $inst swapMaster $twin
        set setup [hold_vt_setup_slack $pin]
        if {$setup < $setup_margin} {
          $inst swapMaster $master
          lappend refused $name
          utl::info FLW 913 "$name: $old to [$twin getName] refused, setup slack [format %.1f $setup] ps at the slow corner"
          continue
        }
        lappend swaps [list $name $old [$twin getName]]
        utl::info FLW 914 "$name: $old to [$twin getName] for the hold of $endpoint ([format %.1f $before] ps); setup [format %.1f $setup] ps"
        incr fixed
        break
      }
    }
    utl::info FLW 915 "hold pass $pass: $open endpoints below [format %.1f $margin] ps, $fixed swaps"
    if {$open == 0 || $fixed == 0} break
  }
  return $swaps
}
