# a copy of a routed database with one clock leaf routed again, for the fault case of
# the clock wire check
read_db $::env(CLOCK_WIRES_DB)
set_thread_count $::env(CLOCK_WIRES_THREADS)
set block [ord::get_db_block]
set leaf ""
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match clknet_leaf_* [$net getName]]} {
    set leaf $net
    break
  }
}
if {$leaf eq ""} { utl::error FLW 941 "no clock leaf in $::env(CLOCK_WIRES_DB)" }
utl::info FLW 942 "clock leaf [$leaf getName] routed again"
odb::dbWire_destroy [$leaf getWire]

foreach net [$block getNets] { $net clearGuides }
set_routing_layers -clock M4-M6 -signal M2-M6
global_route
detailed_route -droute_end_iter 8 -verbose 1
write_db $::env(CLOCK_WIRES_OUT)
