# the wire shapes and pins of every clock net of a routed database, one line each
read_db $::env(CLOCK_WIRES_DB)
set block [ord::get_db_block]
set out [open $::env(CLOCK_WIRES_OUT) w]
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set count 0
puts $out "dbu [$block getDbUnitsPerMicron]"

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  incr count
  set name [$net getName]
  puts $out "net $name"
  foreach iterm [$net getITerms] {
    puts $out "pin $name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getVia] }
        lassign [$box getViaXY] x y
        puts $out "via $name [$via getName] $x $y"
      } else {
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $out
utl::info FLW 940 "$count clock nets written"
