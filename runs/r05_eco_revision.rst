Run r05: the ECO revision on run r04's base
===========================================

The ECO part of ``make signoff SIGNOFF_FLAGS=--record`` (the steps from
``eco-designs`` to ``eco-own-checks``, at the pinned thread counts) in run
r04's clone and build folder, whose base databases, views and sign-off
outputs it starts from. The clone moved to main before each part; the base
RTL and base flow are the same as r04's, so make rebuilt only the ECO steps.

Part 1 (028697a): the ECO placement guard of probe p04
-------------------------------------------------------

Started 10:43 UTC. Both ECO stages routed with 0 router violations:

=====================================  =============  =================
Figure                                 ECO A          ECO B after A
=====================================  =============  =================
Cells added, moved, removed            98, 7, 15      109, 0, 59
New cells moved off clock wires,       15, 3, 2, 2    23, 11, 7, 3
guard rounds 1 to 4
First router call (12 passes)          50 markers     46 markers, none
                                                      on a clock net
Further calls                          1, then 0      0
Signal nets routed again               263            299
Clock leaves joined                    2              10
=====================================  =============  =================

ECO A's final report reads setup +11.4 ps at SS. The ECO slice's sign-off
then failed (SIGNOFF FAIL, 24 passed) on routing, DRC, LVS and parasitics,
all on the ten clock leaves that ECO B joined; setup +5.5 ps, hold +4.0 ps,
and mutants, bench, gate simulation and equivalence passed::

  fail shorts: 1 shorts: clknet_3_1_0_u_search_queue.slot[2].entry_clk to
    clknet_3_1_0_u_search_queue.slot[3].entry_clk on M3 at 111.033 1.692 um
  fail SS: 1 of 36982 loaded nets have no or partial parasitics (unrouted or
    open?): clknet_leaf_231_core_clk_regs
  fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    at (119.15, 5.46) in umq_slice

The stitch call took every joined leaf's pins and wires out of the router's
view while it routed each new flop's clock pin to the leaf's nearest base
sink, so the new wires met other leaves' wires (slots 2 and 3, 0.13 um apart)
and their own leaf's vias at the sink (cut shorts on V1 and V2, 24 routing
markers in all). With two leaves (ECO A, run r04) this had not shown.

The stitch call now leaves every leaf's wires in place and moves only the
sink's pin and the new flops' clock pins to the stitch net for the call. On
part 1's ECO B database it ended with 27 markers, all at the shared sink
pins: 17 shorts on M1 between a leaf and its own stitch, and 10 minimum area
markers on M1 of a leaf alone, at the pin that the leaf gets back afterwards.
The stage does not count those two kinds; a changed copy of the report with
one stitch against another leaf and one leaf-alone short counted 2.
Part 1 was stopped at 13:22 in the ECO top's sign-off.

Part 2 (4dba785): the stitch call with the leaves in view
----------------------------------------------------------

Started 13:23 UTC. Up to the stitch call both stages repeat part 1 exactly
(same guard rounds, same markers in every router call). The stitch calls
ended with only the markers that the stage does not count:

=====================================  =============  =================
Figure                                 ECO A          ECO B after A
=====================================  =============  =================
Stitch call markers, not counted       6              27
Routing violations counted             0              0
Flow's reading after routing,          -53.0 / -11.6  -1.1 / -11.3
before the routed repair (setup /
hold, ps)
=====================================  =============  =================

The ECO slice was routed at 15:37.

The ECO slice's sign-off (``signoff/umq_slice_eco.toml``, four threads):

==========================  =============================================
Configuration or check      Result
==========================  =============================================
umq_slice_eco               SIGNOFF PASS, 28 passed. Setup +5.3 ps at SS,
                            hold +4.3 ps at FF, worst slew 317.0 ps at SS
                            and 287.8 ps at FF, drop 0.76%, lines and
                            branches 100%, mutants 86.7% (control 100%),
                            214 ECO cells (goal 600), 610 nets routed
                            again (goal 786)
``make eco-check-slice-ab`` pass: 6,104 next-state, macro and output
                            functions equal; the unchanged ECO A netlist
                            fails, as it should
==========================  =============================================
