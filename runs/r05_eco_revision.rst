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

The ECO top (ECO B, 25 cells added, 14 removed, 83 signal nets routed
again, 2 leaves joined, 5 stitch markers not counted) was routed at 16:10,
and the part ended at 16:53 with status 0.

Results, ECO revision
---------------------

==========================  =============================================
Configuration or check      Result
==========================  =============================================
umq_top_eco                 SIGNOFF OPEN, 28 passed, open on the two
                            ``tool:`` drop rows only (VDD 3.24%, VSS
                            3.52%). Setup +32.8 ps at SS, hold +4.3 ps at
                            FF, lines 99.3%, branches 99.3%, mutants
                            96.7% (control 100%), 25 ECO cells (goal
                            100), 99 nets routed again (goal 210), cells
                            at all levels 111,894
``make eco-check-top-b``    pass: 2,951 functions equal; the unchanged
                            base netlist fails, as it should
``make eco-own-checks``     pass: reset check, floorplan checks, scan
                            flush (4 slice chains, 7 top chains, 0
                            errors), Vt mix (7.0% and 10.5% SLVT), clock
                            wires (every base clock wire kept; 12 slice
                            and 2 top clock nets with added wires), clock
                            levels (core_clk skew 33.0 ps at SS, 30.8 ps
                            at FF), flat timing (setup +10.1 ps, hold
                            +4.3 ps), own drop VDD 1.70%, VSS 1.67%
``make clock-wires-fault``  the copy of the ECO top with one leaf routed
                            again fails (10.125 um of wire and 24 vias of
                            the base gone), as it should; first seen here
``make handoff-eco``        every view of both ECO levels written, with
                            the sign-off's equivalence results (pass)
==========================  =============================================

The top's drop rows were tried again on r04's base top in this session,
at signoff 1.6d (``signoff run --only ir``): 3.2434% and 3.5241%, the same
figures. Not run: a full ``make signoff`` from an empty build folder at one
commit; the release's base results are r04's and its ECO results r05's, in
one build folder.

.. image:: r05_slice_eco.png
   :width: 480
   :alt: umq_slice of the ECO revision in run r05, ECO cells marked

.. image:: r05_top_eco.png
   :width: 480
   :alt: umq_top of the ECO revision in run r05, ECO cells marked
