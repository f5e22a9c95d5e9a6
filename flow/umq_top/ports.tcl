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
