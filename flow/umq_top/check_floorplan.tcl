# floorplan of the top against its plan, on the database in CHECK_DB; every miss is
# listed before the run fails
source [file join [file dirname [info script]] .. .. scripts check_lib.tcl]
set block [open_floorplan_check]

# targets
set aspect [expr {4.0 / 3.0}]
set aspect_tolerance 0.05
set channel_limit 12.0
set slices {u_slice0 R0 u_slice1 R0 u_slice2 MX u_slice3 MX}
set tables {u_context_table.u_table_a.u_macro u_context_table.u_table_b.u_macro}
set upright {R0 MX MY R180}
set top_layer M7

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($ratio - $aspect) <= $aspect_tolerance}] \
  [format "die %.2f x %.2f um, aspect ratio %.3f (target %.3f)" [microns [$die dx]] [microns [$die dy]] $ratio $aspect]

# slices: orientation, pin edge on the spine, channels
set boxes {}
foreach {name orientation} $slices {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check 0 "$name exists"
    continue
  }
  check [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient] (target $orientation)"
  dict set boxes $name [$inst getBBox]
}
if {[dict size $boxes] == 4} {
  set spine_south [[dict get $boxes u_slice2] yMax]
  set spine_north [[dict get $boxes u_slice0] yMin]
  check [expr {[[dict get $boxes u_slice3] yMax] == $spine_south && [[dict get $boxes u_slice1] yMin] == $spine_north}] \
    [format "pin edges of all four slices on the spine, %.2f um high" [microns [expr {$spine_north - $spine_south}]]]
  foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
    set gap [microns [expr {[[dict get $boxes $east] xMin] - [[dict get $boxes $west] xMax]}]]
    check [expr {$gap > 0 && $gap <= $channel_limit}] [format "channel between %s and %s %.2f um (limit %.1f)" $west $east $gap $channel_limit]
  }
  set west_column [microns [expr {[[dict get $boxes u_slice0] xMin] - [$core xMin]}]]
  set east_column [microns [expr {[$core xMax] - [[dict get $boxes u_slice1] xMax]}]]
  puts [format "info  end columns %.2f um (west) and %.2f um (east)" $west_column $east_column]
}

# context macros: upright, inside the spine, pin edge towards the middle of the die
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name $tables {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check 0 "$name exists"
    continue
  }
  set box [$inst getBBox]
  check [expr {[$inst getOrient] in $upright}] "$name orientation [$inst getOrient], upright"
  if {[dict size $boxes] == 4} {
    check [expr {[$box yMin] >= $spine_south && [$box yMax] <= $spine_north}] "$name inside the spine"
  }
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set body_x [expr {([$box xMin] + [$box xMax]) / 2}]
  check [expr {abs($pin_x - $middle) < abs($body_x - $middle)}] "$name pin edge faces the middle of the spine"
}

# supplies: every macro pin on its net, and vias from the grid onto the macros' own pins,
# M4 to M5 on the context macros and M6 to M7 on the slices
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    check [expr {$net ne "NULL" && [$net getName] eq $wanted}] \
      "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
}

proc via_layers {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getBlockVia] }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc inside {shape box} {
  return [expr {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
    [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]}]
}

set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} { lappend macros [list $inst {M4 M5}] }
  if {$master eq "umq_slice"} { lappend macros [list $inst {M6 M7}] }
}
foreach supply {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} continue
      set layers [via_layers $shape]
      foreach entry $macros {
        lassign $entry inst wanted
        if {$layers eq $wanted && [inside $shape [$inst getBBox]]} { dict incr vias [$inst getName] }
      }
    }
  }
  foreach entry $macros {
    set name [[lindex $entry 0] getName]
    set count [expr {[dict exists $vias $name] ? [dict get $vias $name] : 0}]
    check [expr {$count > 0}] "$supply grid reaches $name through $count vias"
  }
}

# context macro pins: the M4 track in front of each signal pin is free of supply metal,
# so that the router can leave the pin in its own layer
set blockages {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M4"} { lappend blockages $shape }
    }
  }
}
set reach [ord::microns_to_dbu 2.0]
foreach name $tables {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  set blocked {}
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr pins
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
      set x0 [expr {[$pin xMin] - $reach}]
      set x1 [$pin xMin]
    } else {
      set x0 [$pin xMax]
      set x1 [expr {[$pin xMax] + $reach}]
    }
    foreach shape $blockages {
      if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < [$pin yMax] && [$shape yMax] > [$pin yMin]} {
        lappend blocked [[$iterm getMTerm] getName]
        break
      }
    }
  }
  check [expr {![llength $blocked]}] "$name: M4 access to $pins signal pins ([llength $blocked] blocked: [lrange $blocked 0 4])"
}

# ports: insert link west, search and response east, the rest south under the channel
# between slices 2 and 3
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced $name
    continue
  }
  set shape [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[string match ins_* $name]} {
    set ok [expr {[$shape xMin] == [$die xMin]}]
  } elseif {[string match srch_* $name] || [string match resp_* $name]} {
    set ok [expr {[$shape xMax] == [$die xMax]}]
  } else {
    set ok [expr {[$shape yMin] == [$die yMin]}]
    if {[dict size $boxes] == 4} {
      set ok [expr {$ok && [$shape xMin] >= [[dict get $boxes u_slice2] xMax] && [$shape xMax] <= [[dict get $boxes u_slice3] xMin]}]
    }
  }
  if {!$ok} { lappend misplaced $name }
}
check [expr {![llength $misplaced]}] "ports on their edges ([llength $misplaced] elsewhere: [lrange $misplaced 0 4])"

# routing layers
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "signal routing up to $::env(MAX_ROUTING_LAYER) (target $top_layer)"

if {$failures} {
  utl::error FLW 940 "$failures floorplan checks failed"
}
