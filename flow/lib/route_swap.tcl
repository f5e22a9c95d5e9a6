# the repair's threshold voltage swaps, made in the routed DEF so that every wire stays
# as it is, and read back into a database of its own
set results $::env(RESULTS_DIR)
read_db $results/5_route.odb
set block [ord::get_db_block]
set before [llength [$block getNets]]
write_def $results/5_4_routed.def

set stream [open $results/5_4_swaps.txt]
set swaps [split [string trim [read $stream]] "\n"]
close $stream
set stream [open $results/5_4_routed.def]
set text [read $stream]
close $stream
foreach swap $swaps {
  lassign [regexp -inline -all {\S+} $swap] name old new
  set count [regsub -all -- "(\\n\\s*- [string map {\\ \\\\ [ \\[ ] \\] . \\.} $name]) $old " $text "\\1 $new " text]
  if {$count != 1} { utl::error FLW 976 "$name $old is not in the routed DEF" }
}
set stream [open $results/5_4_swapped.def w]
puts -nonewline $stream $text
close $stream
utl::info FLW 977 "[llength $swaps] swaps written into the routed DEF of $before nets"
