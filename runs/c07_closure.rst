Run c07: the base revision from an empty build folder at b00f67c
================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in an empty build folder (a clean
checkout of commit b00f67c) at eight flow threads, from 19:39 to 21:16
(1 h 37 min), and ended with exit status 0: every own check passed.
``runs/signoff.csv`` is this run's record.

::

   SIGNOFF PASS umq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN umq_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fail drop/VDD: 3.0693 % (at most 2), 21.5 mV at u_slice0 (100.227, 218.247) [open: tool: ...]
   fail drop/VSS: 3.3346 % (at most 2), 23.3 mV at u_slice1 (270.723, 217.863) [open: tool: ...]

The ``lock`` check read no locked limits in the run's folder, which lies
outside the project checkout; ``signoff run --only lock`` in the checkout at
5f6add5 passed at both levels (2 of 2 items each). The slice is the
same as in run c06 (the slice's inputs did not change, and every figure
repeated); the top differs by the long-wire repeaters of b00f67c.

=====================================  ==================  ==================
Figure                                 umq_slice           umq_top
=====================================  ==================  ==================
Setup at SS (sign-off)                 +10.3 ps            +8.0 ps
Hold at FF (sign-off)                  +1.3 ps             +8.1 ps
Worst slew, SS                         296.7 ps            286.6 ps
Cells (Vt mix count), cell area        35,385, 4,716.6     13,026, 1,714.4
Cells at synthesis                     28,062              9,629
Wire length                            260,950 um          260,706 um
Power at the workload                  49.88 mW            217.03 mW
Static drop (sign-off)                 VDD 0.52%, VSS      VDD 3.07%, VSS 3.33%
                                       0.62%               (open, tool)
Coverage, lines and branches           100%, 100%          99.30%, 99.26%
Mutants, all and control               26 of 30, 20 of 20  28 of 30, 19 of 20
Router violations, last pass           0                   0
=====================================  ==================  ==================

Own checks
----------

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Reset check, floorplan checks          pass
Scan flush                             pass: 4 slice chains, 7 top chains,
                                       0 errors
Vt mix                                 SLVT 5.5% slice, 11.7% top (pass)
Clock report                           worst offset 44.5 ps at SS, 49.6 ps at FF
                                       of 55.6 (pass)
Flat timing                            pass: setup +8.9 ps at SS func, +43.6 ps
                                       through a slice port; hold +29.4 ps at
                                       SS, +2.1 ps at FF
Drop at the top (``make ir-top``)      VDD 1.65%, VSS 1.61% of 2% (pass)
=====================================  ==========================================

Notes read from the reports
---------------------------

* The slice's mutant score is 86.7% with all benches, but the command notes
  83.3% by the design's own bench alone, "which is what binds at a release",
  against at least 85%. It binds at the release, not here, and it stays open.
* The slice's hold margin is thin (+1.3 ps at FF, on the pool SRAM write
  data). The comment on the SRAM hold margin in ``flow/lib/post_cts.tcl``
  says that the repairs' 20 ps above the constraints cover "the 29.6 ps that
  c03 lost"; c03 lost 19.6 ps from the repairs' aim to the sign-off. The
  figure in the comment is wrong and the setting is not; it is left as it
  is, since the comment is an input of the slice's stages.
* The top's setup went from +28.2 ps (c06) to +8.0 ps with the repeaters.

.. image:: c07_slice_final.png

The routed slice of run c07.

.. image:: c07_top_final.png

The routed top of run c07.
