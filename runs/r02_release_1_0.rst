Run r02: release 1.0, make signoff from an empty build folder
=============================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone (``git clone``) of
commit e01e504, whose ``build`` was a link to an empty folder on a machine
with no earlier build, at the pinned thread counts (flow 8, ECO 8, sign-off
4, top sign-off 8), on 15 cores and 47 GB. Beside it ran only, after the ECO
stages had ended (23:58 to 00:15), four single-threaded picture exports and
the ECO proofs at nice 19. It ran once, start to end, without a stop or a
restart, from 21:04:56 UTC on 2026-12-23 to 00:49:46 UTC on 2026-12-24:
3 h 44 min 49 s of wall time (``/usr/bin/time``: 706% CPU, 14.9 GB peak
resident set), exit status 0.

Release 1.0 is the commit that adds this record to e01e504: it changes only
the README, the integration notes and ``runs/`` (this record, its pictures,
the runs table and ``runs/signoff.csv``, which this run wrote). No build
step reads them, and the command's record check compares a later run with
``runs/signoff.csv``, that is with r02's figures, so r02 is the release's
run.

Stage times (``build/signoff-logs/times.txt``, UTC)::

   signoff start 2026-12-23T21:04:56Z
   base top routed 2026-12-23T22:36:30Z
   ECO slice routed 2026-12-23T23:31:08Z
   ECO top routed 2026-12-23T23:50:59Z
   base and ECO slice signed off 2026-12-23T23:52:02Z
   signoff end 2026-12-24T00:49:46Z

Verdicts:

==========================================  ===============================
Configuration or check                      Result
==========================================  ===============================
umq_slice (base)                            SIGNOFF PASS, 27 passed; setup
                                            +10.3 ps at SS, hold +1.3 ps
                                            at FF (as c07)
umq_top (base)                              SIGNOFF OPEN, 27 passed; open:
                                            ir, the two ``tool:`` drop rows
                                            (VDD 3.07%, VSS 3.33%); setup
                                            +8.0 ps, hold +8.1 ps (as c07)
Base own checks                             all pass: reset check, floorplan
                                            checks, scan flush (4 slice and
                                            7 top chains, 0 errors), Vt mix
                                            (5.5%, 11.7%), clock report,
                                            flat timing (+8.9 ps setup at
                                            SS, +2.1 ps hold at FF), drop
                                            (VDD 1.65%, VSS 1.61%)
ECO A; ECO B after A; ECO B at the top      79/4/12/19, 106/1/3/60 and
                                            43/0/1/20 added, moved, resized,
                                            removed; 0 router violations;
                                            1 and 10 RVT hold swaps in the
                                            slice (as e05)
umq_slice_eco                               SIGNOFF PASS, 28 passed; setup
                                            +9.8 ps at SS, hold +1.3 ps at
                                            FF; 185 added, 5 moved, 97
                                            resized, 79 removed (as e05)
umq_top_eco                                 SIGNOFF OPEN, 28 passed; open:
                                            ir, the two ``tool:`` drop rows;
                                            setup +15.7 ps, hold +8.4 ps;
                                            43 added, 0 moved; levels passes
ECO own checks                              ``make eco-own-checks``: PASS; reset
                                            check, floorplan checks, scan
                                            flush (4 slice and 7 top chains,
                                            0 errors), Vt mix (6.1%, 11.9%),
                                            clock report (40.7 ps at SS,
                                            46.2 ps at FF), flat timing
                                            (+9.8 ps setup, +1.3 ps hold at
                                            FF), drop (VDD 1.65%, VSS 1.60%)
==========================================  ===============================

The clone had no locked limits beside it, so the lock check was not
applicable in these runs (as in CI); ``signoff lock`` in the development
checkout, whose locked files equal e01e504's, passed (0 of 2 locked files
missing or changed). The record check is not applicable in a run that
writes ``runs/signoff.csv``; that file is this run's.

The ECO slice's bench figures in this run: 4 cycles per insert and per
match, latency 13 cycles (the goal's bound), a link stall of 501 cycles and
a longest search wait of 376 cycles beyond the idle latency in the insert
burst to one slice (plan bound 384).

``make handoff`` in the same clone after the run (2 s of copying) wrote
``build/handoff/base/`` and ``build/handoff/eco/`` with each level's GDS,
LEF, Liberty and SPEF at SS, TT and FF, both netlists, the SDC of both modes,
the equivalence results (each ``pass``) and SHA256SUMS; 761 MB in all.

The sign-off command's drop analysis, version 1.6d, was tried again at both
tops in this run: the same figures as before (VDD 3.07%, VSS 3.33% at the
base top; VDD 3.07%, VSS 3.33% at the ECO top), so the ``tool:`` rows stand,
and the project's own solver passes at both (base VDD 1.65%, VSS 1.61%; ECO
VDD 1.65%, VSS 1.60%).

After the run, on its ECO databases, the ECO proofs with the later rule
of the commit after release 1.0 (the stage's final netlist, RVT swaps
included), run from a second clone of that commit whose ``build`` link
pointed at this run's build folder: ``make eco-check-slice-a``, ``eco-check-slice-ab`` and ``eco-check-top-b`` pass
(6,092, 6,102 and 2,943 next-state, macro and output functions equal with
scan_en and test_mode at 0), and each fails on the unchanged netlist, as it
should.

Then ``make eco-check-slice-b`` (from that second clone, flow 8 threads,
00:51 to 01:35 UTC beside one CI run) built ECO B alone on r02's routed base slice, which
``make signoff`` does not build: 119 cells added, 14 moved, 28 resized, 60
removed (133 of 300), 0 router violations, 6 RVT hold swaps (4 endpoints
stayed under the pass's 2 ps margin at the flow's constraints); its proof
passes (6,100 functions equal) and fails on the unchanged netlist, as it
should. The sign-off's slack check alone on that database (``signoff run
signoff/umq_slice_eco.toml -D eco=build/eco/b/... --only slack``) passed 36
of 36 items: setup +11.3 ps at SS, hold +1.2 ps at FF. No other check of the
command ran on ECO B alone.

Pictures: ``r02_slice_final.png``, ``r02_top_final.png`` (base),
``r02_slice_eco.png``, ``r02_top_eco.png`` (ECO revision, ECO cells in
purple).
