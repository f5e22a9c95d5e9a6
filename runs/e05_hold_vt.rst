Run e05: hold by RVT swaps in the ECO slice's routed repair
==========================================================

Run e04's ECO slice missed hold at FF by 1.6 ps on three short paths (one
functional, two along the scan chain) after the ECO stage had routed the
clock nets again. The routed repair of the ECO stages
(``flow/lib/route_repair.tcl``) now ends with a hold pass at the fast corner
(``flow/lib/hold_vt.tcl``, 1c97274): for each flop endpoint below 2 ps it
walks the path back from the end and gives the first logic cell its RVT
twin, which is slower and has the same footprint and pin shapes, so that no
wire moves; a swap stands only where the setup slack at the slow corner
through the cell stays at least 10 ps. Endpoints on the SRAMs are left out,
since the flow's constraints ask them 20 ps more hold than the sign-off's.
The ECO configuration of the slice (``flow/umq_slice/config.mk``,
FLOW_VARIANT eco) reads the RVT LEF, GDS and Liberty, lists the RVT fillers
and makes the RVT cells don't-use for every other step; synthesis reads the
same Liberty as before.

Two parts, both at the ECO stages' eight threads, on the development build's
base (run e02's, base inputs of b00f67c):

1. Probe (1c97274): a copy of run e04's ECO slice, whose routed repair, DEF
   swap, read-back and final stage were run again with the new pass; then
   the slice's full sign-off on that copy. 11 swaps; every check passed but
   the two pending hold rows, under which nothing failed any more (hold
   +1.3 ps at FF, setup +10.2 ps). This decided the change and the removal
   of the pending hold, flat timing and ECO top levels rows.
2. Chain (the flow of 77abdbe; ECO A had run with 1c97274, whose routed
   repair differs only in its message numbers): ``make eco-designs
   eco-slice-ab eco-slice-views eco-frozen-slice``, the slice's sign-off
   beside ``make eco-top-b eco-top-views eco-frozen-top``, the top's
   sign-off, then ``make eco-own-checks``. The first attempt of ECO B after
   A stopped at its refill (``DPL-0050 No fillers found for RVTN``: the
   detailed placer fills beside ECO A's RVT cell with RVT fillers only), so
   the RVT fillers were added to the list (06d2a24) and ECO B ran again;
   ECO A was kept (its inputs' content unchanged).

==========================================  ==============  ==============
Figure                                      e04             e05 chain
==========================================  ==============  ==============
ECO A: added, moved, resized                79, 4, 12       79, 4, 12
ECO A: hold swaps to RVT                    -               1
ECO B after A: added, moved, resized        106, 1, 3       106, 1, 3
ECO B after A: hold swaps to RVT            -               10
ECO B at the top: added, moved              43, 0           43, 0
Slice setup at SS (sign-off)                +9.8 ps         +9.8 ps
Slice hold at FF (sign-off)                 -1.6 ps         +1.3 ps
Slice cells added, moved (both ECOs)        185, 5          185, 5
Slice cells resized, removed (sign-off)     -               97, 79
==========================================  ==============  ==============

Verdicts::

   SIGNOFF PASS umq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF OPEN umq_top_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

The slice's hold is met with 1.3 ps at FF
(``half[0].u_held.source_copy[19]_reg`` to
``half[0].u_engine.tag_buffer[124]_reg/SI``, func and shift), and frozen,
LVS, DRC and equivalence pass with the RVT cells; mutants 26 of 30 (86.7%).
The top is open on its two ``tool:`` drop rows alone, as the base top is;
its levels check now passes on the slice's report. The project's own checks
on the ECO revision (``make eco-own-checks``, 19:15 to 19:52) all pass:
reset check on the RTL with both patches, floorplan checks of both levels,
scan flush (4 slice chains and 7 top chains, 0 errors), Vt mix (slice 6.1%
SLVT, top 11.9%), clock report, flat timing (setup +9.8 ps at SS, hold
+1.3 ps at FF in both modes) and the own drop check (VDD 1.65%, VSS 1.60%).

Repair log of ECO B after A::

   [INFO FLW-0915] hold pass 1: 8 endpoints below 2.0 ps, 7 swaps
   [INFO FLW-0915] hold pass 2: 3 endpoints below 2.0 ps, 2 swaps
   [INFO FLW-0915] hold pass 3: 2 endpoints below 2.0 ps, 1 swaps
   [INFO FLW-0915] hold pass 4: 1 endpoints below 2.0 ps, 0 swaps
   [INFO FLW-0916] 10 cells swapped to RVT for hold

Not run: the chain from an empty build folder (the base and ECO A were
kept), ``make eco-check-slice-ab`` (its netlist is the stage's, before the
routed repair, so it does not see the swaps; the sign-off's equivalence
check reads the final netlist), and the sign-offs with ``--record``.

.. image:: e05_slice_eco_chain.png

The chain's ECO slice (ECO A, then B); new cells in violet.

.. image:: e05_top_eco_chain.png

The chain's ECO top (ECO B).
