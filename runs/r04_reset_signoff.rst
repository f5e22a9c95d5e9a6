Run r04: the short core reset fix through sign-off at both levels of the base
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of main with
``build`` linked to an empty folder, at the pinned thread counts (flow 8, ECO
8, sign-off 4, top sign-off 8). It ran in two parts.

- Part 1 started at 05:01:24 UTC on 8ba068c (resp_ready's load tree rebuilt,
  hold repair in calls). At 05:05, before any ECO stage, the clone moved to
  f22cb8a, which changes only the ECO router calls. The base slice was laid
  out and its views written; its layout equals probe p01's through the clock
  tree (same database checksums). The top's clock tree met setup on
  ``resp_ready`` but global route read -18.8 ps on ``srch_valid`` into
  ``u_search_path.port_source[2]_reg``, behind a chain of seven
  ``load_slew`` buffers. Every process was stopped at 06:28.
- Part 2 started at 06:29:17 on 0baf761 (the load trees of ``ins_valid`` and
  ``srch_valid`` rebuilt as well), in the same clone and build folder. The
  slice's inputs had not changed, so make rebuilt the top from its clock
  tree and started the slice's sign-off and ECO stages again.

The top's sign-off then failed only on its pending row for setup, which no
longer had a miss under it. That row and the flat-timing row were removed
(d10d7f1), and ``make signoff-top-only SIGNOFF_FLAGS=--record`` ran again at
four threads, followed by ``make ir-top``.

Results, base
-------------

==========================  =============================================
Configuration or check      Result
==========================  =============================================
umq_slice                   SIGNOFF PASS, 27 passed. Setup +5.6 ps at SS
                            (``scan_en`` into the response clock gate),
                            hold +7.1 ps at FF, worst slew 317.8 ps at SS
                            and 288.5 ps at FF, drop 0.76%, lines and
                            branches 100%, mutants 86.7% (control 100%)
umq_top                     SIGNOFF OPEN, 27 passed, open on the two
                            ``tool:`` drop rows only (VDD 3.24%, VSS
                            3.52%). Setup +31.2 ps at SS (``resp_ready``
                            into ``resp_header[0]_reg``), hold +4.5 ps at
                            FF, lines 99.3%, branches 99.3%, mutants
                            96.7% (control 95.0%)
Own checks                  reset check, floorplan checks, scan flush (4
                            slice chains of 1,133 flops, 7 top chains of
                            4,532, 777 and 84 flops, 0 errors), Vt mix (6.4% and 10.3%
                            SLVT), clock levels (core_clk spread 33.4 ps
                            at SS, 30.5 ps at FF) and flat timing (setup
                            +10.1 ps, hold +4.5 ps) pass; the own drop
                            solver gives VDD 1.70%, VSS 1.67%
==========================  =============================================

At the top, setup moved from -9.7 ps (r03) to +31.2 ps. The flow's own
readings of the top, setup at SS and hold at FF with the repair's extra
25 ps on every input:

==========================  ================  ================
Stage                       Part 1            Part 2
==========================  ================  ================
Trees rebuilt               ``resp_ready``    all three ports
Clock tree, setup / hold    -6.0 / +10.0      +40.5 / +10.0
Global route, setup / hold  -18.8 / +10.4     +36.6 / +10.5
Routed, setup / hold        not reached       +22.8 / +2.6
==========================  ================  ================

Part 2's log: ``_06698_: 32 buffers up to 10 deep before 257 loads
replaced by 11 buffers of up to 24 loads`` (``ins_valid``), ``_07638_: 13
buffers up to 9 deep before 181 loads replaced by 8 buffers of up to 23
loads`` (``srch_valid``), and 7 buffers each on ``resp_ready``'s two
gates.

ECO revision
------------

ECO A routed with 0 violations (98 cells added, 7 moved, 254 signal nets
routed again, 2 clock leaves joined). Its first router call ended at 50
markers after 12 passes and the second reached 0 at its sixth pass, as a
probe on p01's slice with the earlier router calls had shown. ``make
eco-check-slice-a`` on this run's databases passes (6,094 functions equal)
and fails on the unchanged netlist, as it should.

ECO B after A (112 cells added, 59 removed, 268 nets with changed pins, 10
clock leaves to join) did not route. Its first call ended at 70 markers. Its
second, at 64 passes, fell to 10 by the third pass and rose each time the
router changed its strategy (17 at pass 17, 151 at pass 25, 161 at pass 33,
263 at pass 41, 287 at pass 49); the outer run was stopped at 08:24 in that
call. With the calls after the first cut at 16 passes (346e9c1), the ECO
part of the recipe ran again from ECO B after A: the first call again ended
at 70, the second ended at 10, and the third started on
the 4 signal nets in those markers. It was stopped at 08:56, since every one
of the 10 markers lies on a clock net, whose wires the ECO stage keeps:

- 4 (a short and three end-of-line) at (115.8, 11.8) um between
  ``clknet_leaf_183_core_clk_regs`` and ``scan_enable_0_18_net``;
- 3 shorts on M2 between three other clock nets and
  ``scan_enable_0_7_net``, ``scan_enable_0_97_net`` and ``_00754_``;
- 1 short on M2 between the ``slot[4].entry_clk`` leaf and
  ``scan_enable_0_18_net``;
- 2 shorts on M2 between the ``slot[1]`` and ``slot[7]`` ``entry_clk``
  leaves and the new ``stored_exclude_reg`` flops of slots 0 and 7.

The two new flops stand under M2 wires of kept clock leaves, and the other
markers lie where rerouted scan enable and signal nets meet kept clock
wires; the marker positions next to new cells' pins were not checked one by
one. Routing the signal nets again has not cleared them in two calls. Probe p03
keeps the new cells' M2 shapes clear of the kept clock wires in the ECO
placement, and leaves 1 marker. The ECO
top, the ECO sign-offs, the ECO proofs of the shipped revision, its own
checks and its hand-off did not run. ``make handoff-base`` wrote every view
of both base levels, with the sign-off's equivalence results (pass).

After the run, the top bench's extended reset checks were merged
(d9da096). ``signoff run --only gatesim,bench`` for each level, from a clone
of 970d3b4 whose build folder was this run's, passed at both levels (slice:
bench 15 items, gatesim 24; top: bench 16, gatesim 24).

.. image:: r04_slice_final.png
   :width: 320
   :alt: umq_slice routed in run r04

.. image:: r04_top_final.png
   :width: 320
   :alt: umq_top routed in run r04
