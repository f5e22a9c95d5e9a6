Run e03: ECO A made shallow, every net routed again, and the ECO revision's slice
=================================================================================

The build folder still held run e02's base (the base inputs of run c07), so the
base was not rebuilt: every ECO below starts from e02's routed base slice
(umq_slice SIGNOFF PASS, setup +10.3 ps, hold +1.3 ps). Each step is the ECO
stage (``flow/lib/eco_apply.tcl``) or a probe of it at eight threads unless
named. Timing in the stage's own session reads the flow's constraints, which
ask 20 ps more hold at the SRAM clock pins than the sign-off does; where a
sign-off figure exists it is named as such.

ECO A's new logic
-----------------

Run e02 found ECO A's new logic 214.7 ps short of setup before routing. Read
on the placed ECO A slice with ``report_checks``, the cause was in two parts:

- The RTL. With the insert priority state set, the patched arbiter ranked a
  search below an update engine's *request*, and the request carries the
  engine's cancel, which comes late in the cycle from the compare of the
  candidate slot with every staged entry. The search grant, which steers the
  bitmap macros' addresses and write data, thus waited for that compare.
  ``eco/eco_a.patch`` now takes the engine's read or write step from its state
  alone for this rank (a new engine output ``step``); a search that meets an
  engine whose insert a match cancels in that cycle loses that one cycle. The
  Interface document, section ECO revisions, says so. ``make eco-sim-a``,
  ``eco-slice-sim-a``, ``eco-sim-ab`` and ``eco-slice-sim-ab`` passed with the
  same figures as before (4.00, 4.00, 13, 501 and 376), and the pipeline
  model's ECO A run passed with the same rule (``make model``: five runs).
- The netlist comparison. ``scripts/eco_diff.py --loose`` matches nets by
  their simulated function, and random patterns never satisfy a wide compare.
  With the RTL change alone the stage read -482.7 ps before routing: the
  new logic used a net behind the 128-bit header compare (``_26188_``) as if
  it were the NOR of two flops. A quarter of the patterns now gives every
  register, port and macro output one shared value (inverted at an inverting
  register output), so that such compares hold there. The stage then read
  -72.0 ps before routing (-63.4 ps with the new cells in SLVT), with 64 new
  cells instead of 99, and the proof below passed.

What was still short then was the base's own logic behind the new search
grant: the base ranks the removal of a search below the search grant, so the
selects of the bitmap write data read that grant, although in the patched
design they no longer depend on it. ``--rebuild`` names base nets whose
function stays and gives them the patched design's shallowest logic of that
function; ECO A names the roots of those selects (eight nets in the routed
base). With that the stage read +13.1 ps before routing (probe, four
threads; 73 cells added, 19 removed, nothing to size).

Routing every net again
-----------------------

Runs e01 and e02 found that the router stalls when the base's wires are kept
and only the changed nets are routed. The stage now routes every signal and
clock net again from a full global route, keeps placement, the clock tree's
cells, macros, pins and the supply grid, and hands its routed database to the
base flow's routed repair (threshold voltage swaps chosen on the extracted
database and made in the routed DEF) and final stage. Before routing it sizes
for setup on placement estimates (sizing up and swaps only, no new cell),
legalizes the new and resized cells, and stops when the cells added and moved
exceed the budget.

======================================  =========  ==========  =========  =============  ===========
Step                                    Added      Removed     Router     Setup          Hold
======================================  =========  ==========  =========  =============  ===========
ECO A, first full route (no rebuild;    64, 9      6           0          -115.9 ps;     -9.5 ps
21 cells sized, 9 of them moved)        moved                             -41.0 ps       (session)
                                                                          after 438
                                                                          swaps
ECO A with ``--rebuild``                73         19          0          -49.8 ps;      -30.1 ps
                                                                          +11.8 ps       (session);
                                                                          after 58       -12.8 ps at
                                                                          swaps          sign-off
ECO B alone on the base                 96 (10     60          0          -79.0 ps;      -14.0 ps
                                        hold                              +12.2 ps       (session)
                                        buffers)                          after 67
                                                                          swaps
======================================  =========  ==========  =========  =============  ===========

The first full route of ECO A kept 41.0 ps of setup miss after the swaps, all
of it on the source bitmap macro's write data through the removal select
(``u_src1.u_macro/wd_in[19]`` and its neighbours); every other path met. That
led to ``--rebuild`` above. ECO A's routed database with it meets setup, and
misses hold at sign-off timing (``signoff run signoff/umq_slice_eco.toml --only
timing -D eco=`` ECO A's results, a probe): setup +11.8 ps, hold -12.8 ps,
with four endpoints below zero, all on the pool SRAM's write data
(``u_pool0.u_macro/wd_in[24]`` -12.8 ps, then -1.7, -0.4 and -0.2 ps).

The router reached no violation in every full route: ECO A's first full route
after 11,455, 1,669, 1,155, 13, 4, 4 and 0 violations. The stage logs of the
second ECO A run and of ECO B were overwritten by later starts of the same
stages, which were stopped; their figures above were read from the logs
during the runs.

.. image:: e03_slice_eco_a.png

ECO A with ``--rebuild`` on the base slice after its routed repair; new cells
in violet.

.. image:: e03_slice_eco_b.png

ECO B alone on the base slice; new cells in violet.

Hold after routing again (not solved)
-------------------------------------

The base meets hold on the pool write data by 1.3 ps at sign-off. Routing
every net again moves it by tens of ps either way, and no estimate before
routing foresees it: on placement estimates ``u_pool0.u_macro/wd_in[24]``
reads +23.9 ps, at sign-off after routing -12.8 ps. A repair of hold after
routing in the stage's session was tried on ECO A's routed database
(buffers before the endpoint's pin, then the router's incremental pass; not
committed): the session's extraction and constraints put about 1,000
endpoints below +3 ps even with the SRAM pins' hold uncertainty set back to
the sign-off's 10 ps, where the sign-off finds four below zero, so its target
cannot be taken from that session. It was left out.

The ECO proofs
--------------

``make eco-check-slice-a`` passed on ECO A's netlist (6,092 next-state, macro
and output functions) and the routed base failed it, as it should.
``make eco-check-slice-b`` passed on ECO B's netlist, but the routed base
passed as well: the proof ran with ``-ignore_gold_x``, under which the
difference in the decision register's next state (``offer_match_reg``) went
unseen. The proofs now run without it; ECO B's netlist passes (6,100
functions) and the routed base fails on ``offer_match_reg``.

ECO B after ECO A
-----------------

Compared with ECO A's patched netlist (the earlier way), ECO B's comparison
found 407 new cells, since most nets of that netlist have no net in ECO A's
database; the stage stopped on the budget (FLW-0980: 443 added or moved).
ECO B's own edits against the base read none of the base nets that ECO A's
edits redrive or remove (none of 123), so they are applied to ECO A's
database as they are, with the prefix ``eco_ab``: 76 new cells and 60
removed. ``make eco-check-slice-ab`` proves the result against the synthesis
with both patches.

The ECO revision (ECO A, then B; ECO B at the top)
--------------------------------------------------

``make eco-slice-ab`` ran ECO B's edits on ECO A's routed slice (95 cells
added with 9 hold buffers, 60 removed, nothing moved or sized); the router
went 11,404, 1,860, 1,126, 15, 2, 2 and 0 violations; the stage read setup
-49.3 ps and hold -16.8 ps in its session, and after 28 threshold voltage
swaps -24.0 ps of setup, on ``scan_en`` to the scan enable pins of
``age_even`` flops. ``make eco-slice-views eco-frozen-slice`` followed, then
``make eco-top-b eco-top-views eco-frozen-top`` (ECO B at the top: 35 cells
added, 20 removed, +12.1 ps before routing, no router violation, setup
+14.8 ps and hold +1.5 ps in the stage's session, no swap needed) beside
``make signoff-slice-eco-only``, then ``make signoff-top-eco-only``. Both
sign-off runs were given ``--record``; the figures that they wrote into
``runs/signoff.csv`` were not kept, since the fixes below will move them.

umq_slice_eco: SIGNOFF FAIL. Passed: lock, design, size, structure, frozen
(the 79 removed gates and 12 new flops excepted by ``eco_frozen.py``),
crossings, LVS, equiv, routing, placement, bench, grid, corners, coverage
(100% lines, 99.6% branches), macros, exceptions, constrained, clocks, sdc,
rtl, gatesim, DRC and goals (``eco_cells`` 168: 168 added, 0 moved; 79
removed, 86 resized; 25,862 nets routed again). Failed:

- slack: setup -19.9 ps at SS from ``scan_en`` to ``age_even[8]_reg/SE``
  (12 endpoints, 145 ps in all); hold -3.6 ps at FF from
  ``u_search_queue.slot[2].stored_exclude_reg/QN`` to
  ``u_search_queue.slot[4].stored_exclude_reg/SI`` (two new flops chained
  next to each other).
- electrical: slew on 13 scan enable pins, worst 358.3 ps at
  ``age_even[7]_reg/SE`` (at most 320 ps). The scan enable tree's last
  buffer (``scan_enable_0_137``, BUFx6f, 24 loads) drives a longer wire after
  the full reroute.
- parasitics, power, ir: 24 nets have partial parasitics and the power run
  finds no net ``u_search_queue.slot\[0\].stored_exclude_reg``: the stage
  created the new flops under names with plain brackets, which the database
  keeps escaped, so the extraction and the netlist disagree on them.
- mutants: the bench does not build, since the ECO A slice bench read
  ``dut.u_arbiter`` for a diagnostic line.

umq_top_eco: SIGNOFF FAIL, 25 checks passed, among them slack (setup
+13.0 ps, hold +2.5 ps), frozen, equiv, rtl, LVS, DRC, routing, bench,
gatesim, coverage, mutants and goals (``eco_cells`` 35). Failed: electrical
on one new driver (``eco_b_09125``, an INVx1 that drives the new control
register bit to all four slices: 612.5 ps slew and 56.3 fF at SS);
parasitics, power and ir on the new flop ``eco_b_cfg_control\[2\]_reg``, as
at the slice; and levels, since the slice's report says FAIL.

.. image:: e03_slice_eco_ab.png

The ECO revision's slice (ECO A, then B); new cells of ECO A in violet.

.. image:: e03_top_eco_b.png

The ECO revision's top (ECO B); new cells in violet.

The own checks of the ECO revision (``make eco-own-checks``): the reset check
on the RTL with both patches, the floorplan checks of both levels, scan flush
through all chains (slice: four chains of 1,133 to 1,142 flops, 0 errors),
Vt mix (slice 6.1%, top 11.9% SLVT), the clock report across the levels and
flat timing (setup +10.2 ps at SS, hold +2.2 ps at FF, as the project's own
flat session reads it) passed. The slice's floorplan check stopped at first
on a routed database (a dbWire has no list of shapes) and lacked the outline
record; both were mended (eee1f5a) and it then passed every item. The top's
drop check failed, since it reads the slice's sign-off power, which did not
run.

The mended ECO stage on ECO B after A
-------------------------------------

Mended after the sign-off runs above (ee122c0):

- New instance and net names take the database's escaped form
  (``flow/lib/eco_apply.tcl``).
- The stage runs ``repair_design`` on estimates before its setup repair. On
  the placed ECO top it found the three slew and capacitance misses of
  ``eco_b_09125`` and its loads and nothing else (probe: 1 cell sized, 4
  buffers); on the placed ECO slice it found nothing.
- Each new flop's scan input takes a BUFx2.
- The ECO A slice bench no longer reads an internal of the slice; the slice
  bench on the RTL with both patches passed (seed 1).

``make eco-slice-ab`` ran again with the mended stage on the same ECO A
database (ECO A was not run again, ``make -o`` kept it: its stage is the same
but for these changes, and its new flops have no brackets). 10 scan input
buffers and 6 hold buffers: 102 cells added, 60 removed; the router went
11,452, 1,607, 1,168, 20, 1, 1 and 0; setup -36.0 ps after routing and -8.9 ps
after 29 threshold voltage swaps in the stage's session, again on ``scan_en``
to scan enable pins.

umq_slice_eco (second run): SIGNOFF FAIL, 26 checks passed. Parasitics, power
(49.79 mW) and ir now pass, and hold is met (+0.2 ps at FF). ``eco_cells``
175 (175 added, 0 moved; 79 removed, 87 resized; 25,908 nets routed again).
Failed:

- slack: setup -2.0 ps at SS, ``scan_en`` to ``age_even[8]_reg/SE``, six
  endpoints, 5.1 ps in all.
- electrical: slew 334.3 ps at ``_50186_/A1`` (at most 320 ps), one pin.
- mutants: 24 of 30 caught (80%, at least 85%; 76.7% by the slice's own
  bench alone). The survivors named in the log include ``any_pick`` and
  ``other_pick`` of the insert queue, which survived on the base as well, and
  a condition of the update engine's FIFO (``fifo_tag``). No test was added
  for them yet.
- record: ``runs/signoff.csv`` has no row for ``umq_slice_eco``; the rows that
  the first run wrote were not kept (above), and this run was not given
  ``--record``.

Not mended: the scan enable tree after the full reroute. On placement
estimates the scan enable pins of ``age_even[7]_reg`` and its neighbours read
110 ps of slew and +63 ps of setup; after routing they read up to 358 ps and
-19.9 ps in the first run, and -2.0 ps in the second. No estimate before
routing shows it, and ``repair_design`` with a 20 ps slew margin on estimates
does not touch that net. Read with a small OpenROAD script (not committed),
the net of that tree's last buffer (``scan_enable_0_137_net``, 25 pins) is
141.1 um long in the second run's routed slice, 62.5 um of it on M2 and
56.6 um on M3 and none on M6, against 78.0 um in the routed base, 40.4 um of
it on M6: the full global route of the ECO stage put it on the low layers.
The hold on the pool SRAMs' write data moves with
every full reroute (ECO A alone: -12.8 ps at sign-off; ECO B after A: met,
+0.2 ps in the second run).

``make eco-top-b eco-top-views eco-frozen-top`` ran again on those slice views
with the mended stage: 2 scan input buffers, and ``repair_design`` sized one
cell and put 4 buffers on the new control register's output (41 cells added,
20 removed, of 100), no router violation, setup +16.9 ps and hold +2.9 ps in
the stage's session.

umq_top_eco (second run): SIGNOFF FAIL, 28 checks passed, among them slack
(setup +13.7 ps, hold +7.5 ps), electrical, parasitics, power (216.5 mW for
the whole block), frozen, equiv, rtl, LVS, DRC, mutants and goals
(``eco_cells`` 41; 11,093 nets routed again). Failed: ir (VDD 3.06%, VSS
3.33%, the base top's figures, from the command's model of the slices; now
listed as ``tool:`` rows in ``signoff/pending``, after this run), levels
(the slice's report says FAIL) and record (no row for ``umq_top_eco``).

The own checks on the second ECO revision passed: reset check, floorplan
checks of both levels, scan flush (four slice chains, 0 errors), Vt mix
(slice 6.2%, top 11.9%), the clock report, flat timing (setup +10.5 ps at SS,
hold +0.9 ps at FF) and, once its reading of the limits was mended
(5df4fbf), the own drop check (VDD 1.65%, VSS 1.60%, limit 2%).

.. image:: e03_slice_eco_ab2.png

The ECO revision's slice after the mended stage; new cells of ECO A in violet.

``make handoff-eco`` then wrote both levels of this ECO revision into
``build/handoff/eco/``: GDS, LEF, Liberty and SPEF for SS, TT and FF,
netlists with and without supplies, SDC for both modes, the sign-off's
equivalence results (passed at both levels) and checksums. Each level's
``equiv/result.txt`` states its run's verdict, FAIL; these views are not for
use until the revision is signed off.

``make eco-check-top-b`` passed on the ECO top's netlist (2,943 functions)
and failed on the unchanged top, as it should. ``make eco-check-slice-ab``
failed before its proof: four anonymous registers of the base
(``_50651_``, ``_50652_`` and two more) carry other anonymous names in the
synthesis with both patches (``_50752_``, ``_50753_``), and the name map of
ECO B's edits, made from B's synthesis, does not cover them. The sign-off's
``equiv``, which matches renamed registers itself, passed at both levels.
