Closures by run
===============

What each deciding run closed, in the order of the runs. The records of the
runs named here are in this folder.

Run c07
-------

Records: :doc:`c06_closure`, :doc:`c07_closure`.

- The slice's setup on the pool write path and its input hold: the repairs
  ask 20 ps of extra hold at the SRAM clock pins (was 30) and 10 ps at the
  inputs, and the routed repair keeps a 10 ps setup margin (0a8cc22).
- Flat timing: run c06 missed setup by 22.0 ps from the top's ``scan_in[1]``
  over a 288 um net to u_slice0; the top's placement now breaks wires longer
  than 250 um (b00f67c), and c07's flat session passes.

Run e03
-------

Records: :doc:`e03_eco_closure`.

- ECO A's new logic meets setup: its search rank now reads the update engines'
  state instead of their request, the netlist comparison no longer takes nets
  behind wide compares for simple ones, and the removal selects take the
  patched design's own logic (``--rebuild``); ECO A alone routed reads +11.8 ps
  of setup and -12.8 ps of hold at the sign-off's timing (probe).
- The ECO stages route: every signal and clock net is routed again, with no
  router violation at either level, within the budgets; ``make
  eco-check-slice-a`` and ``eco-check-slice-b`` prove each ECO's netlist against
  its patched synthesis and fail on the unchanged base, as they should (the
  ECO B proof passed the base too before ``-ignore_gold_x`` was dropped).
- The project's own checks on run e03's second ECO revision pass: reset
  check, floorplan checks of both levels, scan flush, Vt mix (6.2% and 11.9%),
  clock report, flat timing (+10.5 ps setup, +0.9 ps hold at FF) and the own
  drop check (VDD 1.65%, VSS 1.60%). ``make handoff-eco`` wrote every view of
  both levels into ``build/handoff/eco/`` with the equivalence results (passed)
  and the runs' verdict (FAIL).

Run e05
-------

Records: :doc:`e05_hold_vt`.

- The ECO slice's hold: the routed repair of the ECO stages swaps logic cells
  on paths below 2 ps at the fast corner to their RVT twins, which keep the
  cells' footprint and every wire, where 10 ps of setup stay
  (``flow/lib/hold_vt.tcl``); 1 swap after ECO A and 10 after ECO B, hold
  +1.3 ps at FF. The ECO slice is SIGNOFF PASS (30 checks) and the ECO top
  is open only on the ``tool:`` drop rows, its levels check passing.
- The ECO slice's mutants with the bench cases ``queued_order`` and
  ``queued_landing``: 26 of 30 (86.7%) and 19 of 20 in control.
- The project's own checks on run e05's ECO revision all pass: reset check,
  floorplan checks, scan flush (0 errors on every chain), Vt mix (6.1% and
  11.9%), clock report, flat timing (+9.8 ps setup, +1.3 ps hold at FF) and
  the own drop check (VDD 1.65%, VSS 1.60%).

Run r02 (release 1.0)
---------------------

Records: :doc:`r02_release_1_0`.

- One ``make signoff`` from an empty build folder, in a fresh clone of commit
  e01e504, rebuilt both revisions at both levels, ran the ``signoff`` command
  on all four configurations and every own check of both revisions, and
  ended with exit status 0 in 3 h 45 min (21:04:56 to 00:49:46 UTC) at the
  pinned thread counts. Its verdicts: base slice and ECO slice SIGNOFF PASS,
  base top and ECO top SIGNOFF OPEN on the two ``tool:`` drop rows each; every
  own check passes in both revisions. ``runs/signoff.csv`` holds its figures
  (written with ``--record``).
- ``make handoff`` after it wrote every view of both revisions and levels;
  each level's equivalence result passed.
- The sign-off command's drop analysis was tried again at version 1.6d in
  r02: it gives the same figures at both tops, so its ``tool:`` rows stand.
- The ECO proofs read the ECO stage's final netlist, written after the
  routed repair, so the RVT hold swaps are proved too (after release 1.0):
  on r02's databases ``make eco-check-slice-a``, ``eco-check-slice-ab`` and
  ``eco-check-top-b`` pass, and each fails on the unchanged netlist, as it
  should.

Run r03
-------

Records: :doc:`r03_reset_rebuild`.

- A core reset pulse with no clock edge inside it resets every slice: the
  spine and slice pin reset registers clear with the synchronizer
  (aa757d2), and the top bench's ``reset_traffic`` run checks ten such pulses
  and pulses around one edge (b718f23). The base layout built with it is not
  signed off: the slice misses slew at FF on one 57-load net and the top
  misses setup from ``resp_ready`` by 9.7 ps.
- ECO A routes with 0 violations on the new base, with the removal selects
  found again by function (``scripts/eco_rebuild_names.py``).
- The slice's slew at FF: the placement repair splits loads 24 to a driver,
  and probe p01 on r03's placed slice passes the sign-off's electrical and
  slack checks (317.8 ps at SS, setup +5.6 ps, hold +7.1 ps).

Run r04
-------

Records: :doc:`p02_top_load_tree`, :doc:`r04_reset_signoff`.

- The base with the short core reset fix went through sign-off at both
  levels, and is not signed off: the slice is SIGNOFF PASS and the top
  SIGNOFF OPEN on its two ``tool:`` drop rows only, and every own check
  passes (flat timing +10.1 ps setup, +4.5 ps hold).
- The top's setup from the link handshake inputs: after the clock tree, the
  load trees behind ``ins_valid``, ``srch_valid`` and ``resp_ready`` are
  taken apart and built again one buffer deep (``flow/umq_top/ports.tcl``),
  and the hold repair runs in calls of its own while it improves
  (``flow/lib/hold_calls.tcl``); top setup +31.2 ps at SS (r03 -9.7 ps).
- The slice's slew at FF: 288.5 ps (317.8 ps at SS), with the placement
  repair's fan-out bound of 24.
- ECO A on the new base routes with 0 violations and is proved by ``make
  eco-check-slice-a``. ECO B after A does not route (10 markers on kept
  clock wires), so the ECO revision is not signed off in r04.

Run r05
-------

Records: :doc:`p04_eco_pin_access`, :doc:`r05_eco_revision`.

- The last ECO B marker of probe p03 was a new cell's M1 input pin under a
  kept clock wire; the ECO placement guard now also moves such cells
  (probe p04), and ECO B after A routes with 0 router violations.
- The stitch call that joins new flops to their clock leaves keeps every
  leaf's wires in the router's view; with them out of view, ten stitches met
  other leaves and their own vias and the ECO slice failed routing, DRC, LVS
  and parasitics at sign-off (r05, part 1).
- The ECO revision on r04's base went through sign-off at both levels, and
  is not signed off: the ECO slice is SIGNOFF PASS and the ECO top SIGNOFF
  OPEN on its two ``tool:`` drop rows only, and every ECO proof and own check
  passes. Release 1.1 is made from
  runs r04 and r05.
- ``make clock-wires-fault`` is seen to fail on its faulty copy.

Run r06
-------

Records: :doc:`r06_one_commit`.

- One ``make signoff`` from an empty build folder at one commit (15e2158)
  rebuilt both revisions of both levels with the same databases as runs r04
  and r05, byte for byte, and the same sign-off figures. Both slices are
  SIGNOFF PASS and both tops SIGNOFF OPEN on the two ``tool:`` drop rows
  alone, so release 1.1 is not signed off.
