# the placed slice and the flow's settings against the floorplan and scan targets of the plan;
# run by 'make run' of the flow, with CHECK_DB naming an .odb or a .def
source [file join [file dirname [info script]] check_lib.tcl]
set block [open_floorplan_check]

# targets
set utilization 46.0
set utilization_tolerance 0.5
set aspect 1.4
set aspect_tolerance 0.05
set orientations {u_src0 MY u_tag0 R180 u_pool0 R0 u_pool1 MY u_src1 R0 u_tag1 MX}
set chains {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
set pin_layer M5
set supply_layer M6
set top_layer M6

# outline and utilization; taps, fill and the macros are left out of the cell area
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
check [expr {abs($ratio - $aspect) <= $aspect_tolerance}] [format "aspect ratio %.3f (target %.2f)" $ratio $aspect]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isEndCap] && ![string match TAPCELL* [$master getName]] && ![string match FILL* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set free [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]

# the target holds for the synthesized netlist with its scan flops, whose area the outline
# step records; the placed figure, with the flow's buffers, is printed beside it
# an ECO revision keeps the base's outline and reads the base's record (CHECK_OUTLINE)
set record [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : "$::env(RESULTS_DIR)/outline.txt"}]
if {[file exists $record]} {
  set file [open $record]
  set netlist_area [lindex [read $file] 1]
  close $file
  set starting [expr {100.0 * $netlist_area / $free}]
  check [expr {abs($starting - $utilization) <= $utilization_tolerance}] \
    [format "starting utilization %.1f%% of %.0f um2 beside the macros (target %.0f%% +/- %.1f)" $starting $free $utilization $utilization_tolerance]
} else {
  check 0 "starting utilization: no outline record $record"
}
puts [format "note  placed utilization %.1f%% with the flow's buffers and resized cells" [expr {100.0 * $cell_area / $free}]]

# macros: orientation, north edge, stacks on the west and east edges, each within one
# track or site of the edge, as the grids allow
set north [$core yMax]
set pitch [ord::microns_to_dbu 0.048]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
foreach {path orientation} $orientations {
  set inst [$block findInst $path.u_macro]
  if {$inst eq "NULL"} {
    check 0 "$path.u_macro exists"
    continue
  }
  set box [$inst getBBox]
  check [expr {[$inst getOrient] eq $orientation}] "$path orientation [$inst getOrient] (target $orientation)"
  if {[string match u_src* $path] || [string match u_pool* $path]} {
    check [expr {$north - [$box yMax] < $pitch && [$box yMax] <= $north}] "$path flush with the north edge"
  }
  if {[string match *0 $path] && ![string match u_pool* $path]} {
    check [expr {[$box xMin] == [$core xMin]}] "$path flush with the west edge"
  }
  if {[string match *1 $path] && ![string match u_pool* $path]} {
    check [expr {[$core xMax] - [$box xMax] < $site && [$box xMax] <= [$core xMax]}] "$path flush with the east edge"
  }
}

# keep-outs: no row within the halo of a macro
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set intrusions 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
      incr intrusions
    }
  }
}
check [expr {$intrusions == 0}] "rows keep out of the macro halos ($intrusions intrusions)"

# pins: all signal pins on the south edge on M5, inserts west and searches east of core_clk
set clock_x ""
set misplaced {}
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin $pins {
      foreach shape [$bpin getBoxes] { lappend layers [[$shape getTechLayer] getName] }
    }
    check [expr {[lsort -unique $layers] eq $supply_layer}] "$name pins on [lsort -unique $layers] (target $supply_layer)"
    continue
  }
  if {![llength $pins]} {
    lappend misplaced $name
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  if {[$shape yMin] != [$die yMin] || [[$shape getTechLayer] getName] ne $pin_layer} {
    lappend misplaced $name
  }
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  if {$name eq "core_clk"} { set clock_x $x }
  if {[string match ins_* $name]} { lappend west [list $name $x] }
  if {[string match srch_* $name] || [string match resp_* $name]} { lappend east [list $name $x] }
}
check [expr {![llength $misplaced]}] "signal pins on the south edge on $pin_layer ([llength $misplaced] elsewhere: [lrange $misplaced 0 4])"
if {$clock_x eq ""} {
  check 0 "core_clk has a pin"
} else {
  set centre [expr {([$die xMin] + [$die xMax]) / 2}]
  check [expr {abs($clock_x - $centre) <= [$die dx] / 50}] [format "core_clk %.1f um from the middle of the edge" [microns [expr {abs($clock_x - $centre)}]]]
  set wrong 0
  foreach entry $west { if {[lindex $entry 1] >= $clock_x} { incr wrong } }
  foreach entry $east { if {[lindex $entry 1] <= $clock_x} { incr wrong } }
  check [expr {$wrong == 0}] "insert pins west and search and response pins east of core_clk ($wrong on the wrong side)"
}

# scan chains: each from its scan_in to its scan_out, on one clock, every scan flop once,
# no synchronizer flop on a chain
source $::env(FLOW_LIB)/stitch.tcl
set synchronizers [read_synchronizers]

# the SI pins and nets that a net reaches through the buffers and inverters that repair
# puts on a chain
proc reach {net} {
  set pins {}
  set nets {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets [$current getName]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend pins $iterm
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending $output }
      }
    }
  }
  return [list $pins $nets]
}

set on_chain {}
foreach {scan_in scan_out} $chains {
  set net [port_net $scan_in]
  set end_net [[port_driver $scan_out] getNet]
  set length 0
  set clocks {}
  set last ""
  set ended 0
  while {$net ne "NULL"} {
    lassign [reach $net] pins nets
    if {![llength $pins]} {
      set ended [expr {$end_net ne "NULL" && [$end_net getName] in $nets}]
      break
    }
    if {[llength $pins] > 1} {
      check 0 "$scan_in chain forks after [expr {$last eq "" ? $scan_in : $last}] into [llength $pins] SI pins"
      break
    }
    set flop [[lindex $pins 0] getInst]
    if {[dict exists $on_chain [$flop getName]]} {
      check 0 "[$flop getName] is on two chains"
      break
    }
    dict set on_chain [$flop getName] $scan_in
    lappend clocks [clock_source [$flop findITerm CLK]]
    set last [$flop getName]
    set net [[$flop findITerm QN] getNet]
    incr length
  }
  check [expr {$ended && $length > 0}] "$scan_in reaches $scan_out through $length flops"
  check [expr {[llength [lsort -unique $clocks]] == 1}] "$scan_in chain on one clock ([lsort -unique $clocks])"
  check [expr {$last ne "" && ![is_synchronizer $last $synchronizers]}] "$scan_in chain ends on $last, not a synchronizer"
}
set missing 0
set synchronized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_synchronizer $name $synchronizers]} {
    if {[dict exists $on_chain $name]} { incr synchronized }
  } elseif {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $on_chain $name]} {
    incr missing
  }
}
check [expr {$missing == 0}] "every scan flop on a chain ($missing left off, [dict size $on_chain] on chains)"
check [expr {$synchronized == 0}] "synchronizer flops off the chains ($synchronized on chains)"

# routing layers
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "routing up to $::env(MAX_ROUTING_LAYER) (target $top_layer)"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # a wire's shapes through the path iterator (a dbWire has no list of shapes; the first
  # routed database that this check read, run e03's ECO slice, stopped here)
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} { incr above }
    }
  }
}
check [expr {$above == 0}] "no signal wire above $top_layer ($above shapes)"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
