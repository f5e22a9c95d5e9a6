Probe p04: the last ECO B marker is a new cell's pin under a clock wire
=======================================================================

Three single router calls (``flow/lib/eco_route.tcl``, mode ``route``, 16
passes, eight threads) on probe p03's database after its third call (ECO B
after A on run r04's ECO A slice, one marker left), in scratch folders, and
one check of the ECO placement guard on that database. No sign-off check ran.

The marker of p03 is a short on M2 at (108.50, 10.44) um between
``_00746_`` and the kept wire of ``clknet_leaf_185_core_clk_regs``. The
wires at that point show whose pin it is: the via from M1 to M2 belongs to
the input A of the new ``XNOR2x2`` ``eco_ab_49646``, placed at (108.324,
10.260) um where the base had ``_49565_``, and the leaf's M2 wire runs across
that pin from x = 108.216 to 109.134 um at y = 10.440 um. In the base the net
reached its pins from y = 10.17 um.

================================================  ========  ==========================
Call                                              Markers   Note
================================================  ========  ==========================
p03, third call: ``_00746_`` alone                1         as above
p04a: ``_00746_`` and the clock leaf              0         leaf wire 15.2 -> 16.9 um
p04b: ``_00746_`` and 33 signal nets within       1         (108.45, 10.44) um, same
0.5 um of the marker
================================================  ========  ==========================

Routing the leaf again clears the short, but the design plan keeps every clock
wire of the base (section ECO stages and sign-off, ``make clock-wires-*``), so
it was not taken. Routing the signal nets around the marker again does not
clear it: the router keeps an access on the clock's track.

The ECO placement guard (``flow/lib/eco_apply.tcl``) kept only new cells' M2
shapes off clock M2 wires; ASAP7's logic cells have M1 pins only. It now also
moves a new cell whose M1 signal pins lie under a clock M2 wire. On p03's
database the guard finds 16 new cells so placed, ``eco_ab_49646`` among
them; on the base slice the same test holds for 10,450 cells, so the base router
shares these tracks freely and only the ECO, with the clock wires held, cannot.
The ECO chain with the wider guard runs in run r05.

.. image:: p04_eco_slice.png
   :width: 480
   :alt: umq_slice after call p04a, ECO cells marked
