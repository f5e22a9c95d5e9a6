Run r01: release rehearsal, make signoff from an empty build folder
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout whose build
folder was an empty folder, on the commits of branch ``rehearsal-r01``
(149dbec, then two fixes of the make files), at the pinned thread counts
(flow 8, ECO 8, sign-off 4, top sign-off 8). The ECO flow is that of 149dbec,
without the hold swaps of run e05. Three parts, in one checkout and one build
folder:

1. 149dbec, 15:34:43 UTC, empty build folder. The base slice's flow and
   views took 53 minutes (to 16:27), the base top's flow 39 minutes beside
   ECO A (to 17:06), ECO A's stage 16:29 to 17:17. It stopped at ECO B after
   A's edits, whose folder no rule had made::

      FileNotFoundError: [Errno 2] No such file or directory: 'build/eco/ab/umq_slice/edits.tcl.part'

   It also showed that the step of the base's own checks ran nothing
   ("Nothing to be done for 'all'"): LAYOUT_CHECKS and OWN_CHECK_THREADS had
   been lost from ``mk/signoff.mk`` in e0b1899.
2. f169f56 (the ECO diff rule makes its folder), 17:40, same folder: the
   base and ECO A were up to date; it stopped at the ECO stage's copy of A's
   database, whose results folder no rule had made (``cp: cannot create
   regular file ... 6_0_base.odb``). Its last steps (base top sign-off,
   drop check, the ECO parts, which failed at once) ran until 18:26.
3. f42aaad (the ECO stage rule makes its results folder; the base's own
   checks are back), 18:13, same folder, started while part 2's last steps
   still ran; every figure below was written by part 3's own steps after
   18:26, or by part 1 where part 3 found it up to date (base slice, base
   top and ECO A).

The same fixes are on main (8c6b1c5, 77abdbe, 06d2a24).

Results of part 3:

==========================================  ===============================
Check                                       Result
==========================================  ===============================
umq_slice                                   SIGNOFF PASS, 27 passed, setup
                                            +10.3 ps (as c07)
umq_top                                     SIGNOFF OPEN, 27 passed; open:
                                            ir (the two ``tool:`` rows)
Base own checks                             all pass: reset check, floorplan
                                            checks, scan flush (4 slice and
                                            7 top chains, 0 errors), Vt mix (5.5%,
                                            11.7%), clock report, flat
                                            timing (+8.9 ps setup, +2.1 ps
                                            hold at FF), drop (VDD 1.65%,
                                            VSS 1.61%)
ECO A, ECO B after A, ECO B at the top      79/4/12, 106/1/3 and 43/0 added,
                                            moved, resized (as e04)
umq_slice_eco                               SIGNOFF OPEN, 27 passed; open:
                                            slack (hold -1.638 ps at FF, the
                                            pending rows of 149dbec; as e04)
umq_top_eco                                 SIGNOFF OPEN, 27 passed; open:
                                            ir (``tool:`` rows) and levels
                                            (the slice is open); as e04
ECO own checks                              started 20:08, not finished when
                                            this record was written
==========================================  ===============================

Stage times (UTC): part 1 as above; part 3: ECO B after A 18:13 to 19:20
(beside run e05's chain on the development build, which ran at nice 19),
ECO slice sign-off to 19:40, ECO top stage and views to 19:39, ECO top
sign-off 19:40 to 20:08, ECO own checks from 20:08 (the top's scan flush
alone took 46 minutes in the base's own checks). An uninterrupted run would
take about four and a half hours: base slice 53 min, ECO A about 50 min
beside the base top, ECO B after A about 67 min, the ECO sign-offs and the
ECO top's stage about 50 min, the ECO own checks about 50 min.

The layouts are those of runs c07 and e04 (same figures), so no new picture
was taken.

No release was made from this: the run did not go through on one commit
from the empty folder, and its ECO flow is not the one that closes the ECO
slice's hold (run e05). ``runs/signoff.csv`` was not taken from it.
