Probe p03: new ECO cells kept off the kept clock wires
======================================================

ECO B after A on run r04's routed ECO A slice, with ``flow/lib/eco_apply.tcl``
changed as below and the router calls after the first cut at 16 passes
(``ECO_ROUTE_ITERATIONS=16``, ``ECO_ROUTE_ROUNDS=4``), at eight threads, in
a scratch work folder. Only the ECO stage's placement and router calls ran,
and the probe was stopped in its fourth router call; no sign-off check ran.

In r04 every one of ECO B after A's last 10 markers lay on a kept clock
wire, two of them over new flops, whose M2 pin shapes (D, SE and SI of
``SDFHx1``) sat under M2 wires of clock leaves. After the new cells are
legalised, the stage now finds each new cell whose M2 shapes come within
0.08 um of a clock net's M2 wire or via, puts a placement blockage over its
site, legalises the new cells again, and repeats up to four times; the
blockages are then removed. Log::

  eco eco_ab: 6 new cells on kept clock wires, round 1: cfg_any_tag_exclude_reg
    u_search.active_any_tag_exclude_reg u_search_queue.slot[0].stored_exclude_reg ...
  eco eco_ab: 2 new cells on kept clock wires, round 2
  eco eco_ab: 1 new cells on kept clock wires, round 3
  eco eco_ab: 0 new cells on kept clock wires, round 4

==========================  ==================  ==================
Router call                 r04 (markers)       p03 (markers)
==========================  ==================  ==================
First (12 passes)           70                  52, 2 on clock nets
Second                      10, all on clocks   1
Third                       -                   1
==========================  ==================  ==================

The marker left is a short on M2 at (108.50, 10.44) um between ``_00746_``
and the kept wire of ``clknet_leaf_185_core_clk_regs``. ``_00746_`` gained
a new load (``eco_ab_49646``, an ``XNOR2x2``) and reaches the base flop
``u_search.active_context[1]_reg`` at its SI pin, which has an M2 shape
beside that clock wire; routed again as a whole, the net finds no clean
access to that pin. Keeping the base's wire to such a pin, or moving the
new load, are the next candidates. ECO A was not run again with the change.
Probe p04 then found the via at the marker to be the new cell's own input
pin under the clock wire, not the flop's SI pin.

.. image:: p03_eco_slice.png
   :width: 480
   :alt: umq_slice after ECO B after A's third router call in probe p03
