source $::env(FLOW_LIB)/clock.tcl

# mean of the slice's early and late insertion delay (rise) in its timing view, in ps
proc view_latency {corner} {
  set files [lsearch -all -inline $::env([string toupper $corner]_LIB_FILES) *umq_slice_$corner.lib]
  if {[llength $files] != 1} {
    utl::error FLW 950 "no single slice view of $corner among the $corner Liberty files"
  }
  set stream [open [lindex $files 0]]
  set text [read $stream]
  close $stream
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\) .\\s*values\\(.(\[0-9.]+)"
    if {![regexp $pattern $text -> time]} {
      utl::error FLW 951 "the slice view of $corner has no $type"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# arrival at each slice clock pin and mean arrival at the top's registers, in ps by corner;
# the pins' arrivals are read after a timing update, which measuring the registers makes
proc slice_pin_arrivals {} {
  set found {}
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    set pin [get_pins $slice/core_clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {corner time} [dict get $times core_clk] {
      dict set found $corner $slice [expr {$time * 1e12}]
    }
  }
  return $found
}

proc register_means {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  return [dict map {corner time} $means { expr {$time * 1e12} }]
}

proc balance_report {} {
  set registers [register_means]
  set pins [slice_pin_arrivals]
  set shortfall {}
  foreach corner [dict keys $registers] {
    set arrivals [dict values [dict get $pins $corner]]
    set slice_registers [expr {[mean $arrivals] + [view_latency $corner]}]
    dict set shortfall $corner [expr {$slice_registers - [dict get $registers $corner]}]
    utl::info FLW 952 [format "%s: slice pins %s ps (spread %.1f), slice registers %.1f ps, top registers %.1f ps" \
      $corner [join [lmap time $arrivals { format %.1f $time }] " "] \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] \
      $slice_registers [dict get $registers $corner]]
  }
  return $shortfall
}

# a register that the tree builder clustered far from its leaf buffer gets a leaf buffer
# of its own beside it, fed from that leaf buffer's input: the stage count stays the same,
# and the long leaf wire (77 um to u_search_path.sent[1]_reg in run c02, 72.5 ps of clock
# slew at TT against 60) goes away; distance is in um, from the driver's to the register's
# origin
proc split_far_registers {distance} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set limit [ord::microns_to_dbu $distance]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set output [$net getFirstOutput]
    if {$output eq "NULL"} continue
    set driver [$output getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL"} continue
    lassign [$driver getLocation] dx dy
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [$inst getMaster]
      if {![$cell isSequential] || [$cell isBlock]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) <= $limit} continue
      set buffer [odb::dbInst_create $block $master [$driver getName]_far_[incr moved]]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block clknet_[$buffer getName]]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $parent
      [$buffer findITerm Y] connect $leaf
      $iterm disconnect
      $iterm connect $leaf
      utl::info FLW 961 [format "%s moved from %s to a leaf buffer of its own, %.1f um away" \
        [$inst getName] [$net getName] [ord::dbu_to_microns [expr {abs($x - $dx) + abs($y - $dy)}]]]
    }
  }
  estimate_parasitics -placement
  return $moved
}
