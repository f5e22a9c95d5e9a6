# geometry of the database in PICTURE_DB as plain text, for picture.py to draw
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_TXT) w]

proc box {shape} {
  return "[$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
}

puts $out "die [box [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isEndCap] || [string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    continue
  } elseif {[string match *clk* [$inst getName]] || [string match ICG* $name]} {
    set kind clock
  } elseif {[$master isSequential]} {
    set kind flop
  } else {
    set kind logic
  }
  puts $out "$kind [box [$inst getBBox]] [$inst getOrient] [$inst getName]"
  set clock [$inst findITerm clk]
  if {$kind eq "macro" && $clock ne "NULL"} {
    set pin [$clock getBBox]
    set body [$inst getBBox]
    puts $out "pinedge [$pin xMin] [$body yMin] [$pin xMax] [$body yMax]"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] { puts $out "pin [box $shape]" }
  }
}
close $out
