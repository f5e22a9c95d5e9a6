Run r06: make signoff of release 1.1 at one commit
==================================================

``make signoff`` in a fresh clone of main at 15e2158, with ``build`` linked
to an empty folder, at the pinned thread counts (flow 8, ECO 8, sign-off 4,
top sign-off 8). The commit's RTL and flow equal the tag ``v1.1``; it differs
from it in the README alone. Started 17:27:34 UTC.

=====================================  ==========
Step                                   Ended, UTC
=====================================  ==========
Base slice routed, views written       18:12
Base top routed                        18:34
ECO slice (A, then B after A) routed   20:19
ECO top routed, slice sign-offs done   20:55
ECO top sign-off                       21:21
ECO own checks, end of make signoff    21:45
=====================================  ==========

Results
-------

Every routed database repeats runs r04 and r05 byte for byte: the final DEF
of the base slice, the base top, ECO A, ECO B after A and the ECO top, and
the final netlist of both bases, have the same checksums as in r04's and
r05's build folder. The flow's own lines in every ECO stage log (placement
guard rounds, router calls and markers, stitches) are the same as well; in
ECO B after A a second router call stopped at
``u_search_queue.entry[429]_reg/SI`` and routed one net again, as in r05.
The pictures of r04 and r05 show these layouts. The sign-off command's record
check found every main figure equal to the r04 and r05 rows of
``runs/signoff.csv``.

==================  ===========  ==================================================
Level               Verdict      Figures
==================  ===========  ==================================================
umq_slice           SIGNOFF      28 passed. Setup +5.6 ps at SS, hold +7.1 ps at FF,
                    PASS         mutants 86.7%
umq_top             SIGNOFF      28 passed, open: ir. Setup +31.2 ps, hold +4.5 ps,
                    OPEN         mutants 96.7%, drop 3.24% VDD and 3.52% VSS
umq_slice_eco       SIGNOFF      29 passed. Setup +5.3 ps, hold +4.3 ps, 214 ECO
                    PASS         cells, 610 nets routed again
umq_top_eco         SIGNOFF      29 passed, open: ir. Setup +32.8 ps, hold +4.3 ps,
                    OPEN         25 ECO cells, 99 nets, drop 3.239% and 3.519%
==================  ===========  ==================================================

The verdict lines and the tops' open rows, from the run's logs::

  SIGNOFF PASS umq_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN umq_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
  SIGNOFF PASS umq_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF OPEN umq_top_eco (not signed off): 29 passed; open: ir; not applicable: lock, antenna, rebuilt, faults
  fail drop/VDD: 3.2434 % (at most 2), 22.7 mV at u_slice0 (100.227, 218.247) [open: ...]
  fail drop/VSS: 3.5241 % (at most 2), 24.7 mV at u_slice1 (270.723, 217.863) [open: ...]
  eco-own-checks: PASS

Both tops are open only on the static drop rows that ``signoff/pending``
lists as a fault of the command (each slice's current joined at one column);
this run is the third at signoff 1.6d that gives the same figures. The own
solver (``make ir-top``) gives 1.70% VDD and 1.67% VSS for the base top.
The base's own checks passed (reset check, floorplan checks of both levels,
scan flush of every chain, Vt mix 6.4% and 10.3% SLVT, clock levels with a
worst offset of 19.0 ps at SS, flat timing +10.1 ps setup and +4.5 ps hold).
The ECO revision's own checks passed as well (``make eco-own-checks``: its
reset and floorplan checks, scan flush, Vt mix 7.0% and 10.5% SLVT, clock
wires against the base with 0 failures at both levels, clock levels, flat
timing +10.1 ps setup, and the own drop solver at 1.70% VDD and 1.67% VSS).
``make signoff`` took 4 h 18 min.

Release 1.1 is therefore not signed off: one ``make signoff`` at one commit
gives SIGNOFF PASS at both slices and SIGNOFF OPEN at both tops, on the drop
rows alone.

``make handoff`` then ran in the same folder. Against the hand-off of runs
r04 and r05, every LEF, Liberty view, netlist and SDC has the same SHA-256.
The SPEF files differ in their date line alone, and the GDS files only in
the dates of their library and structure records (a record by record
comparison). The equivalence folders differ in the command line, which names
the build folder, and in ABC's remaining-miter file, which was not examined.

Not run in r06: the ECO proofs (``make eco-check-slice-ab``, ``make
eco-check-top-b``) and the clock wire fault case, which are not part of
``make signoff``. The bench that r06 ran is the one of 15e2158, before the
fab pulse trials were extended.
