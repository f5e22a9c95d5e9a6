proc is_macro {inst} { return [[$inst getMaster] isBlock] }

# the tree builder would put the SRAMs on a macro tree of their own, clocked well ahead
# of the registers, so their clock pins leave the clock net until the tree is built
proc detach_sram_clocks {} {
  set ::sram_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_macro $inst]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  utl::info FLW 920 "[llength $::sram_clocks] SRAM clock pins detached"
}

# nets below root that drive flop clock pins, each with its driver's location; nets that
# feed only clock gates arrive ahead of the flops' leaves and are left out
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]]} continue
      if {[$master isSequential]} {
        incr registers
      } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
        # the dummy loads that the tree builder adds for balance drive nothing
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend leaves [list $net {*}[lrange [$iterm getAvgXY] 1 2]]
        }
      }
    }
  }
  return $leaves
}

# each SRAM clock pin joins the register leaf nearest to it, below the net it came from
proc hang_sram_clocks {} {
  set block [ord::get_db_block]
  foreach entry $::sram_clocks {
    lassign $entry inst_name net_name
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best ""
    set best_distance 0
    foreach leaf [leaf_nets [$block findNet $net_name]] {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 921 "no register leaf below $net_name for $inst_name"
    }
    $iterm connect $best
    utl::info FLW 922 "$inst_name clock on [$best getName], [ord::dbu_to_microns $best_distance] um from its driver"
  }
}

# buffer ahead of the clock input of each named cell, placed on top of it; the stage of
# each name is kept in ::stages so that it can be taken out again, and every new clock
# net is named clknet_ and its driver's name
proc delay_stage {names} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  foreach name $names {
    set sink [[$block findInst $name] findITerm A]
    set input [$sink getNet]
    set index 0
    while {[$block findInst ${name}_delay$index] ne "NULL"} { incr index }
    set inst [odb::dbInst_create $block $master ${name}_delay$index]
    $inst setLocation {*}[[$sink getInst] getLocation]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_[$inst getName]]
    $net setSigType CLOCK
    $sink disconnect
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $sink connect $net
    dict set ::stages $name [list $inst $net $input]
  }
  estimate_parasitics -placement
}

proc remove_stage {name} {
  lassign [dict get $::stages $name] inst net input
  set sink [[[ord::get_db_block] findInst $name] findITerm A]
  $sink disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $sink connect $input
}

# mean slow arrival at the registers of each leaf buffer of core_clk, in ps; a buffer that
# drives other buffers as well is left out, since padding it would delay those too, and so
# is a clock gate that drives registers itself
proc leaf_means {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set branches [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}
    }]
    if {[llength $branches]} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    dict lappend times [$driver getName] [expr {[dict get $corners slow] * 1e12}]
  }
  return [dict map {leaf values} $times { mean $values }]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# a few registers hang on a net that also drives leaf buffers, and get a leaf buffer of
# their own so that they can be padded alone
proc split_branch_registers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [[$iterm getInst] getMaster]
      if {[string match BUF* [$cell getName]]} {
        incr buffers
      } elseif {[$cell isSequential] && ![$cell isBlock]} {
        lappend registers $iterm
      }
    }
    if {!$buffers || ![llength $registers]} continue
    set driver [[$net getFirstOutput] getInst]
    set buffer [odb::dbInst_create $block $master [$driver getName]_registers]
    $buffer setLocation {*}[[[lindex $registers 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block clknet_[$buffer getName]]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $leaf
    }
    utl::info FLW 958 "registers below [$net getName] moved to a leaf buffer of their own: [llength $registers]"
  }
  estimate_parasitics -placement
}

# early leaves get a stage of delay at a time until every leaf is within half a stage of
# the latest; a stage that overshoots is taken out again, since its delay depends on the
# leaf's input wire
proc pad_early_leaves {} {
  set before [leaf_means]
  set latest [tcl::mathfunc::max {*}[dict values $before]]
  set stage_delay 30
  set padded 0
  set done {}
  for {set round 0} {$round < 4} {incr round} {
    set names [dict keys [dict filter $before script {leaf time} {
      expr {$leaf ni $done && $latest - $time > $stage_delay / 2}
    }]]
    if {![llength $names]} break
    delay_stage $names
    set after [leaf_means]
    set steps {}
    set removed 0
    foreach name $names {
      lappend steps [expr {[dict get $after $name] - [dict get $before $name]}]
      if {[dict get $after $name] - $latest > $stage_delay / 2} {
        remove_stage $name
        lappend done $name
        incr removed
      } else {
        incr padded
      }
    }
    if {$removed} {
      estimate_parasitics -placement
      set after [leaf_means]
    }
    set steps [lsort -real $steps]
    set stage_delay [lindex $steps [expr {[llength $steps] / 2}]]
    set before $after
  }
  set times [dict values $before]
  utl::info FLW 957 [format "%d delay stages ahead of %d register leaves, leaf means %.1f to %.1f ps" \
    $padded [dict size $before] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
