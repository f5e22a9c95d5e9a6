Run e07: ECO stages that keep the base's wires
==============================================

The ECO stage of commit 004b7e9 (``flow/lib/eco_apply.tcl`` with
``flow/lib/eco_route.tcl``) ran on run r02's routed bases, whose inputs are
release 1.0's, at eight threads. The first builds below ran the stage as
committed except that the wires of the 43 nets with the clock tree's
double-spacing rule were not yet copied and put back; that step came from
these builds.

No change
---------

The stage with an empty edit list on the slice adds, moves, resizes and
removes no cell, finds no path through a change missing hold, routes no net
and does not call the router. Its routed DEF equals the base's in the wires of
all 36,545 nets, and its own timing report reads the base's setup (+10.3 ps).
A first try stopped in the stage's last step on a script error (a ``return``
outside a procedure in ``eco_route.tcl``); the run after the mend, with the
ruled-wire copies, ended without error and with the same figures.

ECO A on the slice
------------------

::

   eco eco_a: 74 cells added, 0 moved, 0 resized, 19 removed (74 added or moved against a budget of 300)
   eco eco_a: 131 signal nets with changed pins to route again, 2 clock leaves with new flops to join

=========================================  ===========================================
Router call                                Markers after each pass
=========================================  ===========================================
signal (stopped twice by DRT-1231, each    615, 114, 85, 49, 45, 44, 39, 39, 33, ...
time once the stop pin's net was added),   30 after the twelfth
cut at 12 passes
signal_2: the 39 signal nets in the 30     248, 36, 17, 0
markers, 17 of them kept until then
stitch: the two new flops' clock pins      0
=========================================  ===========================================

150 signal nets were routed again in all, against 131 with changed pins, and
no net is left without wires. The stage's own report after extraction read
setup -24.0 ps and hold -15.6 ps (the flow's constraints, which ask the SRAMs
20 ps more hold than the sign-off); the routed repair swapped 31 cells to
SLVT for setup (+10.8 ps) and found no hold endpoint below 2 ps for its RVT
swaps. No sign-off check ran on this database.

``make clock-wires-slice-a`` passes: of 1,579 clock nets, two gained wires,
``clknet_leaf_234_core_clk_regs`` 1.134 um and 7 vias for
``u_arbiter.insert_priority_reg``, and ``clknet_leaf_238_core_clk_regs``
0.852 um and 4 vias for ``u_search.refused_reg``; no base wire or via is
gone. The routed DEF differs from the base's in the wires of 132 nets: 89
signal nets and the 43 ruled clock nets, whose unchanged shapes the router had
written back without the rule's marks (``TAPER``). The stage now copies those
wires before each router call and puts the copies back after it; a test on
the base top gave a DEF equal to the base's in every net. ECO A built again
with the copies gave the same routing figures (150 signal nets routed again, 0
violations, setup -23.9 ps before the routed repair), and its routed DEF
differs from the base's in the wires of 91 nets, two of them the stitched
clock leaves, besides 63 new and 8 removed nets; no sign-off check ran on it.

ECO B on the top
----------------

With the ECO slice views of run r02 (the views of the ECO slice built with
this stage did not exist yet):

::

   eco eco_b: 41 cells added, 0 moved, 0 resized, 20 removed (41 added or moved against a budget of 100)
   eco eco_b: 103 signal nets with changed pins to route again, 2 clock leaves with new flops to join
   eco eco_b: 35 signal nets in the router's 23 markers routed again, 19 of them kept until now
   eco eco_b: 0 routing violations
   eco eco_b: 122 signal nets routed again, 2 clock leaves joined

The second call's markers went 459, 21, 10, 3, 2, 1, 1, 0. ``make
clock-wires-top-b`` passes with two leaves gaining 3.468 um and 3.888 um. The
sign-off's frozen check (``signoff run signoff/umq_top_eco.toml --only
frozen``) passes and counts 150 nets routed again (89 with other wires, six of
them ruled clock nets written back without the rule's marks, 41 new and 20
removed), against 10,820 in run r02 and the goal of 210. Built again with the
ruled-wire copies (commit 004b7e9), the top's ECO gave the same routing and
timing figures, and its final DEF differs from the base's in the wires of 83
nets, two of them the stitched leaves, besides 41 new and 20 removed nets; the
sign-off did not run on that build.

.. image:: e07_slice_eco_a.png

ECO A on the slice, built again with the ruled-wire copies; the new cells are
violet.

.. image:: e07_top_eco_b.png

ECO B on the top, built again with the ruled-wire copies.

Not run here
------------

ECO B after A and ECO B alone were started and stopped by hand before they
finished, and ``make clock-wires-fault`` was stopped in its router call, so
the fault case of the clock wire check has not been seen to fail yet. The
shipped ECO slice, its views, the top's ECO on them and both ECO sign-offs
are not yet built with this stage.
