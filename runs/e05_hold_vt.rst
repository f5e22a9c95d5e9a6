Run e05: hold by RVT swaps in the ECO slice's routed repair (probe)
==================================================================

Run e04's ECO slice missed hold at FF by 1.6 ps on three short paths (one
functional, two along the scan chain) after the ECO stage had routed the
clock nets again. The routed repair of the ECO stages
(``flow/lib/route_repair.tcl``) now ends with a hold pass at the fast corner
(``flow/lib/hold_vt.tcl``): for each flop endpoint below 2 ps it walks the
path back from the end and gives the first logic cell its RVT twin, which is
slower and has the same footprint and pin shapes, so that no wire moves; a
swap stands only where the setup slack at the slow corner through the cell
stays at least 10 ps. Endpoints on the SRAMs are left out, since the flow's
constraints ask them 20 ps more hold than the sign-off's. The ECO
configuration of the slice (``flow/umq_slice/config.mk``, FLOW_VARIANT eco)
reads the RVT LEF, GDS and Liberty and makes the RVT cells don't-use for
every other step; synthesis reads the same Liberty as before.

What ran (a probe, not the chain): run e04's ECO slice (ECO A, then B) was
copied, and its routed repair, the DEF swap, the read-back, ``do-finish`` and
``do-gds`` were run again with the new stage at four threads on that copy's
repaired database; then the full sign-off of ``signoff/umq_slice_eco.toml``
with its ``eco`` folder pointed at the copy. ECO A and B were not applied
again, the slice's views and the ECO top were not rebuilt, and the own checks
were not run on the copy except the Vt mix (pass, SLVT 6.1%, RVT 11 cells).

The repair's swaps (the setup pass ran again on a database it had repaired
already and took two more cells to SLVT)::

   [INFO FLW-0970] 2 cells swapped to another threshold voltage
   [INFO FLW-0983] hold pass 1: 9 endpoints below 2.0 ps, 8 swaps
   [INFO FLW-0983] hold pass 2: 3 endpoints below 2.0 ps, 2 swaps
   [INFO FLW-0983] hold pass 3: 2 endpoints below 2.0 ps, 1 swaps
   [INFO FLW-0983] hold pass 4: 1 endpoints below 2.0 ps, 0 swaps
   [INFO FLW-0984] 11 cells swapped to RVT for hold

The sign-off::

   FAIL  slack        36 of 38 items passed, 655 s
         fail pending/hold/func/FF: nothing fails under the pending row umq_slice_eco:slack:hold/func/FF: remove the row
         fail pending/hold/shift/FF: nothing fails under the pending row umq_slice_eco:slack:hold/shift/FF: remove the row
   SIGNOFF FAIL umq_slice_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults

Every check passed, frozen, LVS, DRC and equivalence with the RVT cells
included; the only failures are the two pending hold rows, under which
nothing fails any more. Hold at FF is +1.3 ps (func and shift,
``half[0].u_held.source_copy[19]_reg`` to
``half[0].u_engine.tag_buffer[124]_reg/SI``), setup at SS +10.2 ps; 185
cells added, 5 moved, 99 resized (budget 600 for both ECOs).

The pending hold rows, the flat timing row and the ECO top's levels row were
removed from ``signoff/pending`` with this change. Open: the chain itself
(ECO A with the new pass, then B on A's database, the views, the ECO top and
both sign-offs, and the ECO revision's own checks) has not run with it; that
is the next clean ``make signoff``.

.. image:: e05_slice_eco_hold.png

The probe's ECO slice; the new cells of both ECOs in violet.
