source $::env(FLOW_LIB)/stitch.tcl

source $::env(SCAN_CHAINS_TCL)
stitch_scan_chains $chains

# test_mode tree
# the functional constraints hold test_mode at 0, so port buffering and slew repair pass
# over its net; it gets a buffer at the port, one in the spine, and one between the
# pins of each column of slices
proc tree_buffer {name input loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

proc centre {iterms} {
  set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set block [ord::get_db_block]
set port [$block findBTerm test_mode]
set net [$port getNet]
set columns {west {} east {}}
set spine {}
set local {}
foreach iterm [$net getITerms] {
  set name [[$iterm getInst] getName]
  if {$name in {u_slice0 u_slice2}} {
    dict lappend columns west $iterm
  } elseif {$name in {u_slice1 u_slice3}} {
    dict lappend columns east $iterm
  } elseif {[lindex [$iterm getAvgXY] 2] > [ord::microns_to_dbu 60]} {
    lappend spine $iterm
  } else {
    lappend local $iterm
  }
}

set port_x [[[lindex [$port getBPins] 0] getBBox] xMin]
lassign [centre [dict get $columns west]] west_x spine_y
set spine_inputs {}
dict for {side pins} $columns {
  lassign [centre $pins] x y
  lappend spine_inputs [tree_buffer test_mode_$side $net $pins $x $y]
}
set spine_input [tree_buffer test_mode_spine $net [concat $spine $spine_inputs] $port_x $spine_y]
tree_buffer test_mode_port $net [concat $local [list $spine_input]] $port_x [[$block getCoreArea] yMin]
report_net test_mode
