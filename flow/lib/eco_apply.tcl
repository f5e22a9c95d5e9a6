set ::eco_script_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
source $::env(ECO_EDITS)
set block [ord::get_db_block]
set db [ord::get_db]
set stem $::env(ECO_NAME)

set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
source $::env(PLATFORM_DIR)/fastroute.tcl

set ::touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

# a port's net inside the port buffer, where the netlist's name stands for the port
proc port_side_net {bterm} {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set inner [loads $net]
    if {[llength $inner] == 1 && [is_buffer [[lindex $inner 0] getInst]]} {
      return [[[lindex $inner 0] getInst] findITerm Y]
    }
    return $net
  }
  foreach driver [drivers $net] {
    if {[is_buffer [$driver getInst]]} { return [[$driver getInst] findITerm A] }
  }
  return $net
}

# the database escapes the brackets of names that are not bus bits, and a new name takes
# that form: unescaped, the extraction wrote the new flops' pins under names that the sign-off's
# readers did not find (run e03: u_search_queue.slot[0].stored_exclude_reg and
# eco_b_cfg_control[2]_reg, with partial parasitics on their nets)
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# a name as the netlist gives it and in the database's form
proc escaped {name} {
  return [list $name [db_name $name]]
}

proc find_inst {name} {
  foreach variant [escaped $name] {
    set inst [[ord::get_db_block] findInst $variant]
    if {$inst ne "NULL"} { return $inst }
  }
  return NULL
}

proc existing_net {names} {
  set block [ord::get_db_block]
  foreach name [concat {*}[lmap name $names { escaped $name }]] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      set side [port_side_net $bterm]
      if {[string match *dbITerm* $side]} { return [$side getNet] }
      return $side
    }
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
  }
  utl::error FLW 981 "no net of [lindex $names 0] in the routed database"
}

set ::ties 0
set ::redriven {}
proc eco_net {ref} {
  set block [ord::get_db_block]
  set kind [lindex $ref 0]
  set names [lrange $ref 1 end]
  if {$kind eq "base"} {
    return [existing_net $names]
  }
  if {$kind eq "redrive"} {
    set net [existing_net $names]
    foreach driver [drivers $net] {
      dict set ::redriven [[$driver getInst] getName] [$driver getInst]
      set ::old_driver [[$driver getInst] getMaster]
      $driver disconnect
    }
    touch $net
    return $net
  }
  if {$kind eq "const"} {
    set side [expr {$names ? "TIEHIx1_ASAP7_75t_L H" : "TIELOx1_ASAP7_75t_L L"}]
    set name ${::stem}_tie_[incr ::ties]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $side 0]] $name]
    set net [odb::dbNet_create $block $name]
    [$tie findITerm [lindex $side 1]] connect $net
    return $net
  }
  set net [$block findNet [db_name [lindex $names 0]]]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block [db_name [lindex $names 0]]] }
  return $net
}

proc attach {iterm ref} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::emptied [$old getName]
    touch $old
    $iterm disconnect
  }
  set net [eco_net $ref]
  $iterm connect $net
  touch $net
}

# new cells and flops
set created {}
set ::emptied {}
# a base net that takes new logic keeps its loads, so its new driver gets the drive of the old
proc drive_like {inst old} {
  if {![regexp {^(.*?)x(\d+)} [$old getName] -> old_function old_drive]} return
  regexp {^(.*?)x(\d+)} [[$inst getMaster] getName] -> function drive
  foreach size [lsort -integer -decreasing {1 2 3 4 5 6 8 11 12 13 16}] {
    if {$size > $old_drive || $size <= $drive} continue
    foreach suffix {"" f} {
      set master [[ord::get_db] findMaster ${function}x${size}${suffix}_ASAP7_75t_L]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        return
      }
    }
  }
}

foreach cell $::eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  set ::old_driver NULL
  foreach {pin ref} $pins { attach [$inst findITerm $pin] $ref }
  if {$::old_driver ne "NULL"} { drive_like $inst $::old_driver }
  lappend created $inst
}

set new_flops {}
set ::stitches {}
foreach flop $::eco_flops {
  lassign $flop name master pins clock
  regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] [db_name $name]]
  foreach {pin ref} $pins { attach [$inst findITerm $pin] $ref }
  lappend created $inst
  lappend new_flops [list $inst $clock]
}

foreach tie [$block getInsts] {
  if {[string match ${stem}_tie_* [$tie getName]]} { lappend created $tie }
}

# endpoints
foreach edit $::eco_reconnect {
  lassign $edit kind target pin ref
  if {$kind eq "cell"} {
    set inst [find_inst $target]
    if {$inst eq "NULL"} { utl::error FLW 982 "no instance $target in the routed database" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 982 "no pin $pin on $target" }
    attach $iterm $ref
  } else {
    set bterm [$block findBTerm $pin]
    set side [port_side_net $bterm]
    if {[string match *dbITerm* $side]} {
      attach $side $ref
    } else {
      set net [eco_net $ref]
      touch [$bterm getNet]
      $bterm disconnect
      $bterm connect $net
      touch $net
    }
  }
}

# loads moved to a net of the same function
foreach edit $::eco_rewire {
  lassign $edit old_names ref
  set old [existing_net $old_names]
  set net [eco_net $ref]
  foreach iterm [loads $old] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::emptied [$old getName]
  touch $net
}

# old logic without loads
set removed 0
# by name, since a net may already be gone when it comes up again
proc sweep {nets} {
  set block [ord::get_db_block]
  set count 0
  while {[llength $nets]} {
    set net [$block findNet [lindex $nets end]]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [loads $net]] || [llength [$net getBTerms]]} continue
    foreach driver [drivers $net] {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE"} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
          touch [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      incr count
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  }
  return $count
}

foreach name $::eco_removed_flops {
  set inst [find_inst $name]
  if {$inst eq "NULL"} continue
  set qn [[$inst findITerm QN] getNet]
  set si [[$inst findITerm SI] getNet]
  foreach iterm [loads $qn] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $si
      touch $si
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ::emptied [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
dict for {name inst} $::redriven {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend ::emptied [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
incr removed [sweep $::emptied]
utl::info FLW 983 "[llength $created] cells added, $removed removed by the change"

# placement: each new cell at the mean of its placed neighbours, over a few rounds so that
# cells fed only by new cells follow them
proc neighbours {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 24} continue
    if {[[$iterm getMTerm] getName] in {SI SE CLK}} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![$peer isPlaced]} continue
      lassign [$peer getLocation] px py
      incr x $px
      incr y $py
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set core [$block getCoreArea]
for {set round 0} {$round < 8} {incr round} {
  set waiting 0
  foreach inst $created {
    if {[$inst isPlaced]} continue
    set spot [neighbours $inst]
    if {$spot eq {}} {
      incr waiting
      continue
    }
    lassign $spot x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  if {!$waiting} break
}
foreach inst $created {
  if {![$inst isPlaced]} {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
  }
}

# clock leaves below a root net, through buffers and inverters but not through clock gates
proc clock_leaves {root} {
  set leaves {}
  set nets [list $root]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] || [string match DFF* $master]} {
        dict set leaves [$net getName] $net
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return [dict values $leaves]
}

proc sink_centre {net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [loads $net] {
    lassign [[$iterm getInst] getLocation] px py
    incr x $px
    incr y $py
    incr count
  }
  return [list [expr {$x / max($count, 1)}] [expr {$y / max($count, 1)}]]
}

# new flops: nearest clock leaf of their clock, and a link of the nearest scan chain
foreach entry $new_flops {
  lassign $entry flop clock
  lassign [$flop getLocation] fx fy
  set best ""
  set distance 0
  foreach leaf [clock_leaves [eco_net $clock]] {
    lassign [sink_centre $leaf] lx ly
    set d [expr {abs($lx - $fx) + abs($ly - $fy)}]
    if {$best eq "" || $d < $distance} {
      set best $leaf
      set distance $d
    }
  }
  if {$best eq ""} { utl::error FLW 984 "no clock leaf for [$flop getName]" }
  [$flop findITerm CLK] connect $best
  dict lappend ::stitches [$best getName] [$flop getName]

  set neighbour ""
  foreach inst [$block getInsts] {
    if {$inst eq $flop || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[lsearch -exact $created $inst] >= 0} continue
    set si [$inst findITerm SI]
    if {[$si getNet] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set d [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$neighbour eq "" || $d < $distance} {
      set neighbour $inst
      set distance $d
    }
  }
  # the data input joins the branch that feeds the nearest flop from the same net, behind the
  # hold buffers that the base put there
  set data [$flop findITerm D]
  set branch ""
  set nets [list [$data getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {$inst eq $flop} continue
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] isSequential]} {
        lassign [$inst getLocation] x y
        set d [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$branch eq "" || $d < $nearest} {
          set branch $net
          set nearest $d
        }
      }
    }
  }
  if {$branch ne "" && $branch ne [$data getNet]} {
    touch [$data getNet]
    $data disconnect
    $data connect $branch
    touch $branch
  }

  set link [[$neighbour findITerm SI] getNet]
  [$flop findITerm SI] connect $link
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect [[$flop findITerm QN] getNet]
  foreach net [list $link [[$flop findITerm SE] getNet] [[$flop findITerm QN] getNet]] { touch $net }
  utl::info FLW 985 "[$flop getName]: clock leaf [$best getName], scan ahead of [$neighbour getName]"
}

# a new flop's scan input takes a buffer. Two new flops chained next to each other missed
# hold on the link at sign-off (run e03: ECO B's exclude flops, -3.6 ps at FF), which the
# hold repair on estimates did not see; a shift path has nanoseconds of setup to spare
set si_buffers 0
foreach entry $new_flops {
  set flop [lindex $entry 0]
  set si [$flop findITerm SI]
  set link [$si getNet]
  if {$link eq "NULL"} continue
  set name ${stem}_si_[incr si_buffers]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $net
  $si disconnect
  $si connect $net
  lassign [$flop getLocation] fx fy
  $buffer setLocation $fx $fy
  $buffer setPlacementStatus PLACED
  lappend created $buffer
  touch $link
  touch $net
}
utl::info FLW 966 "eco $stem: $si_buffers buffers on the scan inputs of the new flops"

# legalise the new cells only
proc hold_still {block free} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}
proc release {held} {
  foreach inst $held { $inst setPlacementStatus PLACED }
}

set free {}
foreach inst $created { dict set free [$inst getName] 1 }
set held [hold_still $block $free]
detailed_placement
release $held

# the shapes of a wire as {layers xMin yMin xMax yMax}: a segment's layer, or a via's bottom
# and top layers with its bounding box
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layers [expr {$via eq "NULL" ? {} : [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      lappend shapes [list $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

set wire_bucket 1080

# new cells off the kept clock wires
# the clock nets keep their wires, and a new scan flop's M2 pins (D, SE, SI) under a leaf's
# M2 wire is a short that routing the signal nets again cannot clear (run r04, ECO B after
# A: 10 markers, all on kept clock wires, two of them over new flops). A new cell's M1 pin
# under such a wire gets its access via there (probe p04: a new XNOR2's input pin under a
# leaf wire, the same short through three calls, also with the 33 signal nets around it
# routed again). A new cell whose M2 shapes come within 0.08 um of a clock M2 wire, or
# whose M1 signal pins lie under one, gets a placement blockage over its site and is
# legalised again, up to four times.
proc clock_m2_rects {block} {
  set rects {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    foreach shape [wire_shapes [$net getWire]] {
      lassign $shape layers x1 y1 x2 y2
      if {"M2" ni $layers} continue
      dict lappend rects [expr {$y1 / $::wire_bucket}] [list $x1 $y1 $x2 $y2]
    }
  }
  return $rects
}

# a cell's shapes on LAYER as {xMin yMin xMax yMax} in the block, signal pins only or with
# the pins' other shapes and the obstructions
proc cell_boxes {inst layer signal_only} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set shapes [expr {$signal_only ? {} : [$master getObstructions]}]
  foreach mterm [$master getMTerms] {
    if {$signal_only && [$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
  }
  set boxes {}
  foreach shape $shapes {
    if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} continue
    lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
    switch [$inst getOrient] {
      MX { lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2 }
      MY { lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2 }
      R180 { lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2 }
    }
    lappend boxes [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
  }
  return $boxes
}

proc near_rect {box rects spacing} {
  lassign $box x1 y1 x2 y2
  for {set row [expr {($y1 - $spacing) / $::wire_bucket - 1}]} {$row <= ($y2 + $spacing) / $::wire_bucket} {incr row} {
    if {![dict exists $rects $row]} continue
    foreach rect [dict get $rects $row] {
      lassign $rect rx1 ry1 rx2 ry2
      if {$rx1 < $x2 + $spacing && $rx2 > $x1 - $spacing && $ry1 < $y2 + $spacing && $ry2 > $y1 - $spacing} {
        return 1
      }
    }
  }
  return 0
}

proc on_clock_wire {inst rects spacing} {
  foreach box [cell_boxes $inst M2 0] {
    if {[near_rect $box $rects $spacing]} { return 1 }
  }
  foreach box [cell_boxes $inst M1 1] {
    if {[near_rect $box $rects 0]} { return 1 }
  }
  return 0
}

set clock_rects [clock_m2_rects $block]
set clearance [expr {round(0.08 * [$block getDbUnitsPerMicron])}]
set blockages {}
for {set round 1} {$round <= 4} {incr round} {
  set moved {}
  foreach inst $created {
    if {[on_clock_wire $inst $clock_rects $clearance]} {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend moved [$inst getName]
    }
  }
  utl::info FLW 938 "eco $stem: [llength $moved] new cells on kept clock wires, round $round[expr {[llength $moved] ? ": [lrange $moved 0 5]" : ""}]"
  if {![llength $moved]} break
  set held [hold_still $block $free]
  detailed_placement
  release $held
}
foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
foreach inst $created {
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# timing before routing: the nets that the change leaves alone keep the base's extracted
# parasitics, the others take the estimate
estimate_parasitics -placement
set names [open $::env(RESULTS_DIR)/6_eco_touched.txt w]
foreach name [dict keys $::touched] { puts $names $name }
close $names
puts [exec python3 $::env(ECO_SCRIPTS)/spef_without.py $::env(ECO_BASE_SPEF) \
  $::env(RESULTS_DIR)/6_eco_touched.txt $::env(RESULTS_DIR)/6_eco_kept.spef]
read_spef $::env(RESULTS_DIR)/6_eco_kept.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1

# new logic in its SLVT twins
foreach inst $created {
  set master [$inst getMaster]
  if {[$master isSequential]} continue
  set twin [$db findMaster [regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL]]
  if {$twin ne "NULL" && $twin ne $master} { $inst swapMaster $twin }
}
report_worst_slack -max -digits 1

# repair on estimates alone: the resizer stops with EST-0104 on parasitics read from a SPEF.
# Setup is repaired by sizing up and threshold voltage swaps only, which add no cell (run
# e03: ECO A's placed slice from -56.5 ps to +1.3 ps on estimates with 21 cells resized),
# then hold
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# slew and capacitance of the new drivers first: run e03's ECO B at the top drove the new
# control register's output to all four slices from an INVx1 (56 fF, 612 ps at sign-off);
# on estimates repair_design found that miss and nothing else there, and nothing on the
# ECO slice
repair_design
repair_timing -setup -setup_margin 0 -sequence "sizeup,vt_swap" -skip_gate_cloning -skip_buffer_removal -skip_pin_swap

# hold is repaired only when a path through a changed net misses it: on estimates the
# unchanged base has endpoints below zero that its sign-off passes (run e02: -16.6 ps)
proc change_misses_hold {} {
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL" && [dict exists $::touched [$net getName]]} { return 1 }
    }
  }
  return 0
}
if {[change_misses_hold]} {
  repair_timing -hold -hold_margin 0 -max_buffer_percent 0.2
} else {
  utl::info FLW 960 "no path through the change misses hold on estimates"
}

# a threshold voltage twin has the same outline and pin shapes, so its wires stay
proc vt_twins {master other} {
  set flavour {_ASAP7_75t_(L|R|SL)$}
  return [expr {[regsub $flavour $master {}] eq [regsub $flavour $other {}]}]
}

# the clock tree's cells and the base's sinks keep their outlines, so that every clock wire
# stays where it is: a resize there goes back to the base's cell, a threshold voltage swap
# stands. Marked don't-touch instead, the flops took no hold buffer at their inputs (run
# e07: RSZ-3009 at a new scan link)
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $before [$inst getName]]} continue
    set old [lindex [dict get $before [$inst getName]] 0]
    set now [[$inst getMaster] getName]
    if {![vt_twins $old $now]} {
      $inst swapMaster [$db findMaster $old]
      utl::info FLW 957 "[$inst getName]: $now back to $old on the clock tree"
    }
  }
}

# new and resized cells, legalized with every other cell held
proc legalize_changed {block before} {
  set free {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict set free $name 1
    }
  }
  set held [hold_still $block $free]
  detailed_placement
  release $held
}
legalize_changed $block $before

# the signal nets not yet routed again that have a wire shape within MARGIN of a cell in
# FREE; the router's retry below takes them up around a pin without an access point
proc crossing_nets {block free margin} {
  set bucket 2000
  set boxes {}
  dict for {name flag} $free {
    set box [[$block findInst $name] getBBox]
    set box [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set row [expr {[lindex $box 1] / $bucket}]} {$row <= [lindex $box 3] / $bucket} {incr row} {
      dict lappend boxes $row $box
    }
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $::touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    foreach shape [wire_shapes $wire] {
      lassign $shape layers x0 y0 x1 y1
      for {set row [expr {$y0 / $bucket}]} {$row <= $y1 / $bucket} {incr row} {
        if {![dict exists $boxes $row]} continue
        foreach cell [dict get $boxes $row] {
          lassign $cell a b c d
          if {$x0 < $c && $x1 > $a && $y0 < $d && $y1 > $b} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
      if {$hit} break
    }
    if {$hit} { lappend found $net }
  }
  return $found
}
set added 0
set moved 0
set resized 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $before $name]} {
    incr added
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    continue
  }
  lassign [dict get $before $name] master x y
  set changed 0
  set now [[$inst getMaster] getName]
  if {$master ne $now} {
    incr resized
    if {![vt_twins $master $now]} { set changed 1 }
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
    set changed 1
  }
  if {$changed} {
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
}
set gone 0
dict for {name entry} $before {
  if {![dict exists $present $name]} { incr gone }
}
# the budget counts the cells added and moved; resized and removed cells are recorded
set total [expr {$added + $moved}]
utl::info FLW 986 "eco $stem: $added cells added, $moved moved, $resized resized, $gone removed ($total added or moved against a budget of $::env(ECO_BUDGET))"
if {$total > $::env(ECO_BUDGET)} {
  utl::error FLW 980 "eco $stem: $total cells added or moved, over the budget of $::env(ECO_BUDGET)"
}

write_db $::env(RESULTS_DIR)/6_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_eco_placed.sdc

# each router call runs in a session of its own (flow/lib/eco_route.tcl): a call that the
# router stops leaves state behind that the next call in the same session inherits (run
# e07: ECO A stayed at 590 markers after two stops, where a fresh session ended at 39)
proc route_session {mode label in out nets passes} {
  set results $::env(RESULTS_DIR)
  set stream [open $results/6_eco_$label.nets w]
  foreach name $nets { puts $stream $name }
  close $stream
  set ::env(ECO_ROUTE_MODE) $mode
  set ::env(ECO_ROUTE_IN) $in
  set ::env(ECO_ROUTE_OUT) $out
  set ::env(ECO_ROUTE_NETS) $results/6_eco_$label.nets
  set ::env(ECO_ROUTE_PASSES) $passes
  set ::env(ECO_ROUTE_DRC) $::env(REPORTS_DIR)/eco_route_drc_$label.rpt
  file delete -force $::env(ECO_ROUTE_DRC)
  set log $::env(LOG_DIR)/6_eco_$label.log
  set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $::eco_script_dir/eco_route.tcl > $log 2>@1} message]
  return [list $failed $log]
}

# a pin without an access point stops the router with DRT-1231, which names the pin in
# the log, on a net that the change leaves alone: the scan enable pins of
# resp_header[64]_reg and rejected_odd[8]_reg, whose pin shape includes M2, in every run on
# the routed base, also with no change and on the router's own database (runs e01, e02,
# e06). The pin's net is routed again, and at the second stop at the same cell every signal
# net with wires over the cell as well, at most six times in all
proc blocked_pin {log} {
  set stream [open $log]
  set text [read $stream]
  close $stream
  set found ""
  foreach {all name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set found $name
  }
  return $found
}

proc report_violations {report} {
  if {![file exists $report]} { utl::error FLW 953 "eco $::stem: no router report $report" }
  set stream [open $report]
  set count [regexp -all {violation type} [read $stream]]
  close $stream
  return $count
}

# routes NETS again from the database IN into OUT, with the stops' nets added; returns the
# nets routed again
proc route_nets {label in out nets passes} {
  set block [ord::get_db_block]
  set blocked {}
  for {set attempt 1} {1} {incr attempt} {
    lassign [route_session route $label $in $out $nets $passes] failed log
    if {!$failed} break
    set pin [blocked_pin $log]
    if {$pin eq "" || $attempt > 6} {
      utl::error FLW 995 "eco $::stem: the router stopped in $label, see $log"
    }
    utl::warn FLW 988 "$label: the router stopped at $pin"
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { utl::error FLW 995 "eco $::stem: no instance for the blocked pin $pin" }
    if {[lsearch -exact $blocked [$inst getName]] < 0} {
      set around [list [[$inst findITerm [file tail $pin]] getNet]]
    } else {
      set around [crossing_nets $block [dict create [$inst getName] 1] 270]
    }
    lappend blocked [$inst getName]
    foreach net $around {
      touch $net
      lappend nets [$net getName]
    }
    utl::info FLW 989 "$label: [llength $around] nets at [$inst getName] to route again"
  }
  return $nets
}

# the signal nets in the router's markers
proc marker_nets {report} {
  set block [ord::get_db_block]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set found {}
  foreach {all sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    # split by hand, since a list would take the backslashes out of escaped names
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $source]} continue
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set found [$net getName] 1
    }
  }
  return [dict keys $found]
}

set nets {}
set clock_nets 0
dict for {name flag} $::touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] eq "CLOCK"} {
    if {![dict exists $::stitches $name]} {
      utl::error FLW 962 "eco $stem: clock net $name has changed pins"
    }
    incr clock_nets
    continue
  }
  lappend nets $name
}
utl::info FLW 999 "eco $stem: [llength $nets] signal nets with changed pins to route again, $clock_nets clock leaves with new flops to join"

# the router leaves nets with wires in place, so a new pin under a kept net's wire stays
# shorted (run e06: 39 markers after seven passes, 23 of them shorts on M2 between a kept
# net and a new cell's pin). The first call is cut short; the signal nets in its markers,
# kept ones included, then lose their wires and are routed again, in at most
# ECO_ROUTE_ROUNDS further calls. The router's later passes can undo what its early ones
# reached (run r03, ECO B after A: the second call had 5 markers at its fifth pass and 159
# at its 41st), so a call that ends with more markers than the best database so far is
# dropped, and the next one starts again from that database with another router seed
set database 6_eco_placed.odb
set report ""
set routed {}
if {[llength $nets]} {
  foreach name [route_nets signal $database 6_eco_signal.odb $nets 12] { dict set routed $name 1 }
  set report $::env(REPORTS_DIR)/eco_route_drc_signal.rpt
  set best [list 6_eco_signal.odb $report [report_violations $report]]
  set seed ""
  for {set round 2} {$round <= $::env(ECO_ROUTE_ROUNDS) + 1 && [lindex $best 2] > 0} {incr round} {
    lassign $best database report count
    set nets [marker_nets $report]
    if {![llength $nets]} break
    set kept 0
    foreach name $nets {
      if {![dict exists $routed $name]} { incr kept }
    }
    utl::info FLW 958 "eco $stem: [llength $nets] signal nets in the router's $count markers of $database routed again, $kept of them kept until now[expr {$seed eq "" ? "" : ", router seed $seed"}]"
    if {$seed ne ""} { set ::env(OR_SEED) $seed }
    set names [route_nets signal_$round $database 6_eco_signal_$round.odb $nets $::env(ECO_ROUTE_ITERATIONS)]
    unset -nocomplain ::env(OR_SEED)
    set new_report $::env(REPORTS_DIR)/eco_route_drc_signal_$round.rpt
    set new_count [report_violations $new_report]
    if {$new_count <= $count} {
      foreach name $names { dict set routed $name 1 }
      set best [list 6_eco_signal_$round.odb $new_report $new_count]
      set seed ""
    } else {
      utl::warn FLW 937 "eco $stem: call $round ended with $new_count markers, more than the $count of $database, which the next call starts from again"
      set seed [expr {$round * 7919}]
    }
  }
  lassign $best database report
}

# a marker between a leaf and its own stitch, which share the sink's pin, and a leaf's own
# minimum area marker at that pin, whose shape the pin then completes, are no violations
# once the stitch's wires and the pin join the leaf again
set shared 0
if {[dict size $::stitches]} {
  set stream [open $::env(RESULTS_DIR)/6_eco_stitches.txt w]
  set pairs {}
  set count 0
  dict for {leaf flops} $::stitches {
    puts $stream "$leaf [join $flops { }]"
    lappend pairs [list net:$leaf net:${stem}_stitch_[incr count]]
  }
  close $stream
  set ::env(ECO_ROUTE_STITCHES) $::env(RESULTS_DIR)/6_eco_stitches.txt
  lassign [route_session stitch stitch $database 6_eco_stitched.odb {} $::env(ECO_ROUTE_ITERATIONS)] failed log
  if {$failed} { utl::error FLW 995 "eco $stem: the clock leaves' router call stopped, see $log" }
  set database 6_eco_stitched.odb
  set report $::env(REPORTS_DIR)/eco_route_drc_stitch.rpt
  set stream [open $report]
  set text [read $stream]
  close $stream
  foreach {all type sources} [regexp -all -inline {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)} $text] {
    set nets [lsort [lsearch -all -inline [regexp -all -inline {\S+} $sources] net:*]]
    foreach pair $pairs {
      if {$nets eq [lsort $pair] || ($type eq "Min Area" && $nets eq [lrange $pair 0 0])} {
        incr shared
        break
      }
    }
  }
  utl::info FLW 936 "eco $stem: $shared markers of a leaf alone or with its own stitch, not counted"
}

set violations [expr {$report eq "" ? 0 : [report_violations $report] - $shared}]
utl::info FLW 990 "eco $stem: $violations routing violations"
utl::info FLW 954 "eco $stem: [dict size $routed] signal nets routed again, [dict size $::stitches] clock leaves joined"
set ::env(ECO_ROUTE_VIOLATIONS) $violations
lassign [route_session finish finish $database 5_route.odb {} 0] failed log
catch {exec grep -E {FLW-09(9[1-4])|^tns|VIOLATED} $log} lines
puts $lines
if {$failed} { utl::error FLW 994 "eco $stem: the routed database was not written, see $log" }
