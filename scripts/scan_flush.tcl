# run by scan_flush.sh, which sets FLUSH_DB, FLUSH_OUT, FLUSH_BLOCKS and FLUSH_FAULT
read_db $::env(FLUSH_DB)
set block [ord::get_db_block]
set top [$block getName]
set out $::env(FLUSH_OUT)

if {[info exists ::env(FLUSH_FAULT)] && $::env(FLUSH_FAULT) ne ""} {
  source [file join [file dirname [info script]] check_lib.tcl]
  source $::env(FLUSH_FAULT)
}

# chain tables of blocks: block, chain, flops, inverting
set block_chains {}
foreach table $::env(FLUSH_BLOCKS) {
  set file [open $table]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name chain flops inversions
    dict set block_chains $name $chain [list $flops $inversions]
  }
  close $file
}

proc scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm SI] ne "NULL" && [$master findMTerm QN] ne "NULL"}]
}

# scan ends that a net reaches through buffers and inverters, as {kind object inversions}
proc scan_ends {net inversions} {
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend ends [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match scan_in* $pin]} { lappend ends [list block $iterm $inversions] }
    } elseif {$pin eq "SI" && [scan_flop $inst]} {
      lappend ends [list flop $iterm $inversions]
    } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} { lappend ends {*}[scan_ends $next $inversions] }
    } elseif {[regexp {^INV} $cell] && $pin eq "A"} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} { lappend ends {*}[scan_ends $next [expr {$inversions + 1}]] }
    }
  }
  return $ends
}

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# chains, in the order of the scan_in bits
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend ports [list $index $bterm] }
}
set ports [lsort -integer -index 0 $ports]
if {![llength $ports]} { fail "$top has no scan_in port" }

set chained {}
set chains {}
foreach entry $ports {
  lassign $entry index bterm
  set flops 0
  set inversions 0
  set net [$bterm getNet]
  set where "scan_in\[$index\]"
  set end ""
  while {$net ne "NULL"} {
    set ends [scan_ends $net $inversions]
    if {[llength $ends] != 1} {
      fail "chain $index: $where reaches [llength $ends] scan inputs or outputs instead of one"
      break
    }
    lassign [lindex $ends 0] kind object inversions
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set inst [$object getInst]
    set name [$inst getName]
    set key $name/[[$object getMTerm] getName]
    if {[dict exists $chained $key]} {
      fail "chain $index: $key is reached a second time"
      break
    }
    dict set chained $key $index
    if {$kind eq "block"} {
      set pin [[$object getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {![regexp {^scan_in\[(\d+)\]$} $pin -> inner] || ![dict exists $block_chains $master $inner]} {
        fail "chain $index: no chain table of $master for $pin"
        break
      }
      lassign [dict get $block_chains $master $inner] block_flops block_inversions
      incr flops $block_flops
      incr inversions $block_inversions
      set where "$name/scan_out\[$inner\]"
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    } else {
      incr flops
      incr inversions
      set where "$name/QN"
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {$end eq ""} {
    if {$net eq "NULL"} { fail "chain $index: $where is not connected" }
    continue
  }
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index: scan_in\[$index\] comes out at $end"
    continue
  }
  set inverting [expr {$inversions % 2}]
  puts [format "chain %d: %d flops, %s" $index $flops [lindex {non-inverting inverting} $inverting]]
  lappend chains [list $index $flops $inverting]
}

# scan flops that no chain passes; a spare flop drives nothing and is left out
set missed {}
set spares 0
foreach inst [$block getInsts] {
  if {![scan_flop $inst] || [dict exists $chained [$inst getName]/SI]} continue
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL" || [llength [$output getITerms]] + [llength [$output getBTerms]] == 1} {
    incr spares
  } else {
    lappend missed [$inst getName]
  }
}
if {$spares} { puts "$spares unloaded scan flops on no chain, taken as spares" }
if {[llength $missed]} {
  fail "[llength $missed] scan flops are on no chain, such as [lrange $missed 0 4]"
}

set file [open $out/chains.txt w]
foreach chain $chains { puts $file "$top $chain" }
close $file

# the instance for the testbench: clocks running, shift mode held, other inputs low
set widths {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  regexp {^([^\[]+)(\[(\d+)\])?$} [$bterm getName] -> base - bit
  if {$bit eq ""} { set bit 0 }
  if {![dict exists $widths $base] || [dict get $widths $base] < $bit + 1} { dict set widths $base [expr {$bit + 1}] }
  dict set directions $base [$bterm getIoType]
}
set file [open $out/dut.svh w]
set connections {}
dict for {base width} $widths {
  if {$base in {scan_in scan_out}} {
    lappend connections "    .$base\($base\[[expr {$width - 1}]:0\])"
  } elseif {$base in {scan_en test_mode}} {
    lappend connections "    .$base\(1'b1)"
  } elseif {[dict get $directions $base] ne "INPUT"} {
    lappend connections "    .$base\()"
  } elseif {[string match *clk $base]} {
    lappend connections "    .$base\(clock)"
  } else {
    lappend connections "    .$base\('0)"
  }
}
puts $file "$top dut (\n[join $connections ",\n"]\n);"
close $file

# cells without signal pins have no model
set physical 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr physical
  }
}
puts "$physical physical-only cells left out of the netlist"

# Verilog has one name space for nets and instances, and the scan enable tree names its
# buffers after their output nets
set renamed 0
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename [$inst getName]_cell
    incr renamed
  }
}
puts "$renamed instances named like a net renamed in the netlist"
write_verilog $out/$top.v

if {$failures} {
  puts "FAIL $top: $failures scan faults"
  exit 1
}
