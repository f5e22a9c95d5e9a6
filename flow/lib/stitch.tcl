source $::env(FLOW_LIB)/scan.tcl

# the port that a clock pin is fed from, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set next $input }
      }
    }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

# the net behind an input port, past the port buffer
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { return [[$inst findITerm Y] getNet] }
  }
  return $net
}

# the pin that drives an output port, before the port buffer
proc port_driver {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { return [$inst findITerm A] }
  }

  # global placement removes every buffer and buffers the ports again, except tied outputs
  # such as the scan outputs, which get their buffer here
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
    [string map {[ _ ] {}} $name]_buffer]
  set input [odb::dbNet_create $block [$buffer getName]_in]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# objects ordered band by band from south to north (or back), alternating in x, so that
# neighbours in the list are neighbours on the die; placed holds {x y object}
proc serpentine {placed band {direction up}} {
  set rows {}
  foreach entry $placed {
    dict lappend rows [expr {[lindex $entry 1] / $band}] $entry
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "down"} { set keys [lreverse $keys] }
  set order {}
  set flip 0
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {$flip} { set row [lreverse $row] }
    foreach entry $row { lappend order [lindex $entry 2] }
    set flip [expr {!$flip}]
  }
  return $order
}

# a chain climbs the west half of its strip and comes back down the east half, so that
# both ends lie near the south edge where the scan pins are
proc chain_order {flops band} {
  set placed {}
  foreach flop $flops { lappend placed [list {*}[location $flop] $flop] }
  set placed [lsort -integer -index 0 $placed]
  set half [expr {[llength $placed] / 2}]
  return [concat [serpentine [lrange $placed 0 [expr {$half - 1}]] $band up] \
    [serpentine [lrange $placed $half end] $band down]]
}

# a buffer for every group of loads, level by level up to the driver, so that a net with
# thousands of loads across the die gets a tree instead of a chain of repeaters; levels
# holds {master group} for each level from the loads up, and the last entry repeats
proc fanout_tree {net levels prefix} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu 5.4]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set level 0
  lassign [lindex $levels 0] master group
  while {[llength $loads] > $group} {
    set cell [[ord::get_db] findMaster $master]
    set placed {}
    foreach iterm $loads { lappend placed [list {*}[lrange [$iterm getAvgXY] 1 2] $iterm] }
    set ordered [serpentine $placed $band]
    set next {}
    for {set first 0} {$first < [llength $ordered]} {incr first $group} {
      set name ${prefix}_${level}_[expr {$first / $group}]
      set buffer [odb::dbInst_create $block $cell $name]
      # a net may not share its name with an instance in Verilog, which Yosys refuses
      set output [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $output
      set part [lrange $ordered $first [expr {$first + $group - 1}]]
      set x 0
      set y 0
      foreach iterm $part {
        lassign [lrange [$iterm getAvgXY] 1 2] load_x load_y
        incr x $load_x
        incr y $load_y
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
    set loads $next
    incr level
    lassign [lindex $levels [expr {min($level, [llength $levels] - 1)}]] master group
  }

  # the port buffer that buffer_ports left in front of the tree gets the drive of the top level
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
  }
  global_connect
  utl::info FLW 905 "[$net getName]: buffer tree of $level levels"
}

# chains is a list of {clock scan_in scan_out}; the flops of one clock are shared out
# among its chains by strips of equal count from west to east
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu 5.4]
  set synchronizers [read_synchronizers]
  set scan_enable [port_net scan_en]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[is_synchronizer [$inst getName] $synchronizers]} continue
    dict lappend flops [clock_source [$inst findITerm CLK]] $inst
  }

  foreach clock [dict keys $flops] {
    set own {}
    foreach chain $chains {
      if {[lindex $chain 0] eq $clock} { lappend own $chain }
    }
    if {![llength $own]} {
      utl::error FLW 902 "scan flops on clock '$clock' have no chain"
    }
    set placed {}
    foreach flop [dict get $flops $clock] { lappend placed [list [lindex [location $flop] 0] $flop] }
    set placed [lsort -integer -index 0 $placed]
    set count [llength $placed]
    set index 0
    foreach chain $own {
      lassign $chain clock_name scan_in scan_out
      set first [expr {$index * $count / [llength $own]}]
      set last [expr {($index + 1) * $count / [llength $own] - 1}]
      set strip {}
      foreach entry [lrange $placed $first $last] { lappend strip [lindex $entry 1] }
      set previous [port_net $scan_in]
      foreach flop [chain_order $strip $band] {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_enable
        set previous [[$flop findITerm QN] getNet]
      }
      set end [port_driver $scan_out]
      set tie [$end getNet]
      $end disconnect
      $end connect $previous
      if {$tie ne "NULL" && [llength [$tie getITerms]] + [llength [$tie getBTerms]] == 1} {
        foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie
      }
      utl::info FLW 903 "chain $scan_in -> $scan_out on $clock: [llength $strip] flops"
      incr index
    }
  }

  # the enable reaches every scan flop within the port budget of the functional mode
  fanout_tree $scan_enable {{BUFx6f_ASAP7_75t_L 24} {BUFx12f_ASAP7_75t_L 12}} scan_enable
}

# the flop or port that feeds a scan input, past buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return [list flop $inst] }
    if {![string match BUF* [[$inst getMaster] getName]]} { return {} }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# buffers left without a load by a restitch
proc remove_loadless_buffers {net} {
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} return
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} return
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

# chains are stitched at placement, before there are clock leaves, so most hops join two
# leaves and their hold checks see the derate on both branches below the common buffer;
# after the tree is built each chain takes its flops leaf by leaf, in the order in which
# the chain first reached each leaf, and keeps its order inside a leaf
proc restitch_by_leaf {chains} {
  set block [ord::get_db_block]
  set next {}
  set first {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    lassign [scan_source $si] kind source
    if {$kind eq "flop"} {
      dict set next [$source getName] $inst
    } elseif {$kind eq "port"} {
      dict set first $source $inst
    }
  }

  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    if {![dict exists $first $scan_in]} {
      utl::error FLW 907 "no scan flop is fed from $scan_in"
    }
    set order {}
    set flop [dict get $first $scan_in]
    while {$flop ne ""} {
      lappend order $flop
      set name [$flop getName]
      set flop [expr {[dict exists $next $name] ? [dict get $next $name] : ""}]
      if {[llength $order] > [llength [$block getInsts]]} {
        utl::error FLW 908 "chain from $scan_in does not end"
      }
    }

    set leaves {}
    foreach flop $order { dict lappend leaves [[$flop findITerm CLK] getNet] $flop }
    set crossings_before 0
    for {set index 1} {$index < [llength $order]} {incr index} {
      if {[[[lindex $order $index] findITerm CLK] getNet] ne [[[lindex $order [expr {$index - 1}]] findITerm CLK] getNet]} {
        incr crossings_before
      }
    }

    set end [port_driver $scan_out]
    set previous [port_net $scan_in]
    set old {}
    dict for {leaf flops} $leaves {
      foreach flop $flops {
        set si [$flop findITerm SI]
        lappend old [$si getNet]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
      }
    }
    lappend old [$end getNet]
    $end disconnect
    $end connect $previous
    foreach net $old { remove_loadless_buffers $net }
    utl::info FLW 909 "chain $scan_in -> $scan_out: [llength $order] flops on [dict size $leaves] leaves, $crossings_before leaf crossings before"
  }
}
