Run e04: the ECO stage's global route in its own session
========================================================

Run e03's ECO slice missed setup by 2.0 ps and slew at one pin on the scan
enable tree: the stage's separate global route had put that tree's last net
on M2 and M3 (141 um, none on M6). The stage now runs the full global route
in its own session and, as the base flow's global route stage does, repairs
on its parasitics before detailed routing: ``repair_design`` with a 20 ps
slew margin, then a setup repair by sizing and Vt swaps (e6d6c7e). A hold
repair on the same parasitics was tried first and dropped: it added about
560 cells, over the budget of 300, and took setup to -28 ps.

``make eco-slice-a``, then the chain ``make eco-designs eco-slice-ab
eco-slice-views eco-frozen-slice``, ``make eco-top-b eco-top-views
eco-frozen-top`` beside the slice's sign-off, the top's sign-off (both with
``--record``), ``make eco-own-checks`` and ``make eco-check-slice-ab``, at
eight flow threads, on the base of run e02 (base inputs of b00f67c).

=====================================  ==================  ==================
Figure                                 e03 (second run)    e04
=====================================  ==================  ==================
ECO A: added, moved, resized           73, 0, 0            79, 4, 12
ECO B after A: added, moved, resized   102, 0, 0           106, 1, 3
ECO B at the top: added, moved         41, 0               43, 0
scan_enable_0_137_net                  141 um, 0 on M6     102 um, 38 um on M6
Slice setup at SS (sign-off)           -2.0 ps             +9.8 ps
Slice hold at FF (sign-off)            +0.2 ps             -1.6 ps
Slice worst slew                       334.3 ps            met
Top setup, hold (sign-off)             +13.7, +7.5 ps      met (passed)
=====================================  ==================  ==================

Verdicts of the second sign-off run (after the frozen fix below)::

   SIGNOFF OPEN umq_slice_eco (not signed off): 27 passed; open: mutants, slack; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN umq_top_eco (not signed off): 28 passed; open: ir, levels; not applicable: antenna, rebuilt, faults, record

The first slice sign-off also failed ``frozen`` on ``candidate_slot[2]_reg``,
which the new setup repair sized from SDFHx2 to SDFHx3 and the legalizer
moved by 54 nm. ``scripts/eco_frozen.py`` now excepts a resized and moved
flop as it does a logic cell (5cedb14); clock gates and clock tree cells
still fail the check. The rows of ``signoff/pending`` were matched to this
run: setup, slew and record rows removed, hold rows added.

The hold miss::

   fail hold/func/FF: -0.001638 ns (at least 0), half[0].u_held.source_copy[65]_reg/QN
     to half[0].u_engine.source_buffer[65]_reg/D; 3 of 14487 endpoints miss

The capture clock passes ``clkbuf_5_8__f_core_clk_regs``, whose net
``clknet_5_8__leaf_core_clk_regs`` is 123.0 um after the stage against
98.3 um in the base (read from both databases with a small OpenROAD script,
not committed). The stage routes every clock net again; keeping the clock
tree's wires needs the stage that routes only the changed nets, which stays
open. The project's flat timing finds the same path (-1.6 ps, ``make
eco-own-checks`` FAIL on flat timing only; every other own check passed).

``make eco-check-slice-ab`` now passes (6,102 functions equal) and fails on
A's unchanged netlist, as it should; its register names come from a
comparison of the base with the synthesis with both patches.

The run's mutants predate the slice cases ``queued_order`` and
``queued_landing`` (e5e6bd1). The command's mutant check alone (``signoff run
signoff/umq_slice_eco.toml --only mutants``), run afterwards on this run's ECO
RTL with the bench of e5e6bd1, gives::

   FAIL  mutants      2 of 3 items passed, 121 s
         fail pending/all: nothing fails under the pending row umq_slice_eco:mutants:all: remove the row
         note: all: 76.7% by the design's own bench alone, which is what binds at a release
         note: control: 90.0% by the design's own bench alone, which is what binds at a release

That is 26 of 30 over all modules (survivors ``any_pick``, ``fifo_tag``,
``other_pick`` and the search queue's ``full``, as on the base) and 19 of 20
in control logic (95%), both met with every bench; the pending row was removed.
The release bars (own bench alone) are not met: 76.7% against 85%.

.. image:: e04_slice_eco_ab.png

The ECO revision's slice (ECO A, then B); new cells in violet.

.. image:: e04_top_eco_b.png

The ECO revision's top (ECO B).
