# one router call of the ECO stage, in a session of its own (flow/lib/eco_apply.tcl runs it):
# ECO_ROUTE_MODE route takes the wires off the nets named in ECO_ROUTE_NETS and routes every
# net without wires; stitch joins the new flops named in ECO_ROUTE_STITCHES to their leaves;
# finish fills the rows and writes the routed database and its views
set results $::env(RESULTS_DIR)
set mode $::env(ECO_ROUTE_MODE)

proc read_lines {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  return [lsearch -all -inline -not -exact $lines ""]
}

if {$mode eq "finish"} {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(ECO_ROUTE_IN) 6_eco_placed.sdc
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]
  set stem $::env(ECO_NAME)

  set violations $::env(ECO_ROUTE_VIOLATIONS)
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  utl::info FLW 993 "eco $stem: [llength $unrouted] nets without wires[expr {[llength $unrouted] ? ", such as [lrange $unrouted 0 4]" : ""}]"

  # a database with router violations or nets without wires is written for inspection as
  # 6_eco_failed, and the stage then stops; a clean one is written as the routed database
  # (5_route), which the routed repair and the final stage of the base flow take from here
  set failed [expr {$violations > 0 || [llength $unrouted] > 0}]
  set out [expr {$failed ? "6_eco_failed" : "5_route"}]

  filler_placement $::env(FILL_CELLS)
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect

  # written before the extraction, which re-encodes the wires and drops the router's patches
  write_db $results/$out.odb
  write_def $results/$out.def
  write_verilog $results/$out.v
  write_sdc -no_timestamp $results/$out.sdc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/$out.spef
  read_spef $results/$out.spef
  utl::info FLW 991 "eco $stem: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  if {$failed} {
    utl::error FLW 994 "eco $stem: $violations routing violations and [llength $unrouted] nets without wires; the database is $out.odb"
  }
  exit
}

read_db $results/$::env(ECO_ROUTE_IN)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/fastroute.tcl

# the clock tree's upper nets carry a double-spacing rule. Their routed pin connections,
# read back from the database, are checked at that spacing against the rails, which gave
# about 220 spacing markers on nets that no ECO routes (run e06); the router works without
# the rules. It writes those nets back without the rule's marks (TAPER in the DEF), so a
# copy of each wire, out of the router's view, goes back in its place afterwards
set rules {}
set count 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} continue
  set holder [odb::dbNet_create $block eco_wire_copy_[incr count]]
  set copy [odb::dbWire_create $holder]
  $copy append [$net getWire]
  $copy detach
  odb::dbNet_destroy $holder
  lappend rules [list $net $rule $copy]
  $net setNonDefaultRule NULL
}

# clock nets keep their wires. A new flop's clock pin is routed, as a net of its own, to the
# nearest sink of its leaf that the base has, and the new wires then join the leaf's. The
# leaf keeps its wires in the router's view, so that the new wires keep their spacing to
# them and to every other leaf (run r05: with the leaves' wires out of view, ten stitches
# met other leaves' wires and their own, and sign-off found 24 routing markers, a short and
# an open). The sink's pin, which the leaf's wire reaches, is the one shape that both
# share: the router marks it, and the stage does not count those markers
set held {}
if {$mode eq "stitch"} {
  set count 0
  foreach line [read_lines $::env(ECO_ROUTE_STITCHES)] {
    set names [regexp -all -inline {\S+} $line]
    set leaf [$block findNet [lindex $names 0]]
    set flop_names [lrange $names 1 end]
    set flops [lmap name $flop_names { $block findInst $name }]
    lassign [[lindex $flops 0] getLocation] fx fy
    set sink ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getInst] getName] in $flop_names} continue
      lassign [[$iterm getInst] getLocation] x y
      set d [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$sink eq "" || $d < $nearest} {
        set sink $iterm
        set nearest $d
      }
    }
    if {$sink eq ""} { utl::error FLW 963 "clock leaf [$leaf getName] has no sink to join" }
    set stitch [odb::dbNet_create $block $::env(ECO_NAME)_stitch_[incr count]]
    $stitch setSigType CLOCK
    set pins [list $sink {*}[lmap flop $flops { $flop findITerm CLK }]]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $stitch
    }
    lappend held [list $leaf $pins $stitch]
    utl::info FLW 961 "clock leaf [$leaf getName]: $flop_names joined at [[$sink getInst] getName]"
  }
} else {
  set count 0
  foreach name [read_lines $::env(ECO_ROUTE_NETS)] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 956 "no net $name to route again" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  utl::info FLW 955 "wires taken off $count nets"
}

# the nets without wires take the guides of one global route, which routes only those.
# Every other net keeps its wires and has no guides, so that the router neither assigns it
# tracks nor rips it up (run e02: kept nets with guides of their own wires stalled at 2,000
# to 4,400 violations)
foreach net [$block getNets] { $net clearGuides }
global_route -congestion_iterations 30 -verbose
set bare {}
set guided {}
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {[$net getWire] eq "NULL" && $pins > 1} {
    incr count
    if {![llength [$net getGuides]]} { lappend bare [$net getName] }
  } elseif {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
    lappend guided [$net getName]
  }
}
if {[llength $bare] || [llength $guided]} {
  utl::error FLW 967 "[llength $bare] nets to route without guides, such as [lrange $bare 0 4]; [llength $guided] kept nets with guides, such as [lrange $guided 0 4]"
}
utl::info FLW 987 "$count nets to route"

set arguments [list -output_drc $::env(ECO_ROUTE_DRC) -output_maze $results/maze.log \
  -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend arguments -or_seed $::env(OR_SEED) }
detailed_route {*}$arguments

foreach entry $held {
  lassign $entry leaf pins stitch
  set added [$stitch getWire]
  if {$added eq "NULL"} { utl::error FLW 963 "[$stitch getName] has no wires" }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $leaf
  }
  [$leaf getWire] append $added
  odb::dbNet_destroy $stitch
}
foreach entry $rules {
  lassign $entry net rule copy
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
  $net setNonDefaultRule $rule
}
write_db $results/$::env(ECO_ROUTE_OUT)
