# input ports of the top's scan chains, after the chains are stitched again leaf by leaf
# (restitch_by_leaf, which joins a chain's first flop to the port's own net when the port
# has no buffer)

# a buffer behind an input port whose net reaches its loads bare (placement stitched
# scan_in[5] straight to its first flop in run c02, which the port-buffer rule fails); it
# is placed at the pin, and the net behind it is returned. It is not marked dont_touch:
# hold repair then fails to buffer the port net (RSZ-3009, no loads left to buffer)
proc buffer_input_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
    [string map {[ _ ] {}} $name]_buffer]
  set output [odb::dbNet_create $block [$buffer getName]_out]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 962 "$name had no port buffer; [$buffer getName] added"
  return $output
}

# each chain's scan input that reaches its loads bare gets its buffer; chains holds
# {clock scan_in scan_out} for each chain
proc buffer_bare_scan_inputs {chains} {
  set block [ord::get_db_block]
  foreach chain $chains {
    set name [lindex $chain 1]
    set loads {}
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    buffer_input_port $name
  }
  estimate_parasitics -placement
}

# load trees behind an input port
# in run r03 the placement repairs had strung the 147 port-register loads of the gate that
# resp_ready drives (the response port's load enable) into a buffer tree eight deep, inside
# a box of 12 x 22 um; setup repair after the clock tree left -10.9 ps there and the routed
# top missed setup by 9.7 ps on it. In run r04 the load enables behind ins_valid and
# srch_valid had trees nine deep (257 and 181 loads), and srch_valid's missed setup by
# 18.8 ps at global route. A tree deeper than one buffer behind a gate that
# the port reaches through buffers is taken apart and built again as one level: loads in
# order along the longer side of their box, in runs of at most $group, each run behind one
# buffer at its centre. Timing repair then sizes the buffers and the gate.
proc is_buffer_inst {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

# {buffers loads depth} below a net, through buffers
proc buffer_tree {net} {
  set buffers {}
  set loads {}
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer_inst $inst]} {
      lassign [buffer_tree [[$inst findITerm Y] getNet]] below_buffers below_loads below_depth
      lappend buffers $inst {*}$below_buffers
      lappend loads {*}$below_loads
      set depth [expr {max($depth, $below_depth + 1)}]
    } else {
      lappend loads $iterm
    }
  }
  return [list $buffers $loads $depth]
}

proc tree_has_port {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer_inst [$iterm getInst]] && [tree_has_port [[[$iterm getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

proc rebuild_load_tree {net group master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 932 "no cell $master_name for a load tree" }
  lassign [buffer_tree $net] buffers loads depth
  if {$depth < 2} { return 0 }
  if {[tree_has_port $net]} {
    utl::warn FLW 933 "[$net getName]: the load tree reaches a port and is kept as it is"
    return 0
  }
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap p $points { lindex $p 1 }]
  set ys [lmap p $points { lindex $p 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  foreach iterm $loads { $iterm disconnect }
  set nets {}
  foreach inst $buffers {
    lappend nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
  foreach old $nets { odb::dbNet_destroy $old }
  set count [llength $points]
  set runs [expr {($count + $group - 1) / $group}]
  set size [expr {($count + $runs - 1) / $runs}]
  set stem [string map {[ _ ] _ / _ . _} [$net getName]]_load
  for {set i 0} {$i < $runs} {incr i} {
    set run [lrange $points [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap p $run { lindex $p 1 }]] / double([llength $run]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap p $run { lindex $p 2 }]] / double([llength $run]))}]
    set buffer [odb::dbInst_create $block $master ${stem}$i]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${stem}${i}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach p $run { [lindex $p 0] connect $output }
  }
  utl::info FLW 934 [format "%s: %d buffers up to %d deep before %d loads replaced by %d buffers of up to %d loads" \
    [$net getName] [llength $buffers] $depth $count $runs $size]
  return $runs
}

# each gate that the port reaches through buffers gets its load tree rebuilt where it is
# deeper than one buffer
proc rebuild_port_load_trees {port group master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { utl::error FLW 935 "no port $port" }
  lassign [buffer_tree [$bterm getNet]] buffers gate_pins depth
  set rebuilt 0
  foreach iterm $gate_pins {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        incr rebuilt [rebuild_load_tree [$output getNet] $group $master]
      }
    }
  }
  estimate_parasitics -placement
  return $rebuilt
}
