# floorplan checks, on CHECK_DB
proc open_floorplan_check {} {
  set database $::env(CHECK_DB)
  if {[file extension $database] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
    read_def $database
  } else {
    read_db $database
  }
  set ::failures 0
  return [ord::get_db_block]
}

proc microns {dbu} { return [ord::dbu_to_microns $dbu] }

proc check {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# scan flush fault cases
# the pin of the first instance that matches; with mid_chain, only a flop whose scan input
# is on no port
proc tie_low {block masters pin {mid_chain ""}} {
  set low [odb::dbNet_create $block scan_fault_low]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
  [$tie findITerm L] connect $low

  foreach inst [$block getInsts] {
    if {![string match $masters [[$inst getMaster] getName]]} continue
    if {$mid_chain ne ""} {
      set input [[$inst findITerm SI] getNet]
      if {$input eq "NULL" || [llength [$input getBTerms]]} continue
    }
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $low
    puts "$pin of [$inst getName] tied low"
    return
  }
}
