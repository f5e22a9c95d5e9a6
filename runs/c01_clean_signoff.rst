Clean sign-off from an empty build folder
=========================================

``make signoff FLOW_THREADS=8 SIGNOFF_THREADS=4`` ran on a clean worktree of
commit a351850 whose ``build`` folder was empty. It synthesized both levels,
took the slice and then the top through floorplan, scan, placement, clock
tree, routing and GDS, wrote the slice's timing views one corner a session,
and ran ``signoff run`` on ``signoff/umq_slice.toml`` and then on
``signoff/umq_top.toml``, in both modes and at every corner.

Timings on this machine (15 cores, eight flow threads, four sign-off
threads), from the log and the files' times: the slice from the start to
GDS and its views in 1 h 49 min (09:38 to 11:27), the top to GDS in 48 min
(to 12:16), the slice's sign-off 38 min (to 12:54) and the top's 1 h 46 min
(to 14:40); its log gives the mutants as ended 80 min in and DRC 105 min
in, and DRC's KLayout windows ran from 13:59 to about 14:40.

Verdicts
--------

::

   SIGNOFF PASS umq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN umq_top (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in the worktree, which has no lock folder beside
it; ``signoff lock`` in the project's own checkout reads ``LOCK PASS``.

The ``ir`` rows were tried again on this build, as ``signoff run
signoff/umq_top.toml --only ir`` in a folder of its own and then in the full
run: the command gives the same 3.50% (VDD) and 3.85% (VSS) at u_slice1, so
the two ``tool:`` rows in ``signoff/pending`` stand.

The setup, hold, cell count, area, drop and power figures of the rebuilt
databases equal those of the slice's run 10 (s12) and the top's run 13
(t09). The top's mutants differ: 28 of 30 here against 29 of 30 in t09.
The survivors here are a reset value bit of ``u_search_path.slice_context``
(``rtl/umq_search_path.sv`` line 92) and ``u_slice1.u_arbiter.clearing``
stuck at 0 (``rtl/umq_slice_bitmap_arbiter.sv`` line 26), and in control
``fifo_source`` of a slice's update engine and ``lookup_enable`` of the
search path. They need better bench cases, which this run did not add.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - umq_slice
     - umq_top
   * - setup WNS, SS (ps)
     - +0.688
     - +15.6
   * - hold WNS, FF (ps)
     - +1.888
     - +7.4
   * - placed cells
     - 34,539
     - 13,756
   * - standard-cell area (um2)
     - 4,635.9
     - 1,753.8
   * - static drop
     - 0.455%
     - 3.50% and 3.85% (open, tool rows)
   * - DRC
     - 0
     - 0
   * - power at the workload (mW)
     - 49.8
     - 216.6 (whole block)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.3%, 99.3%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 28 of 30, 18 of 20

Own checks
----------

The ``signoff`` recipe runs ``make -k own-checks`` one after another once
both verdicts are in, which takes over an hour (the top's scan flush alone
takes 52 minutes). To fit the session, the
same targets were run on the same build folder side by side instead: the
clean make was stopped as soon as the top's verdict was printed, before it
began the own checks, and ``make -k -j7 scan-flush-top scan-flush-slice
flat-timing clock-levels vt-mix-slice vt-mix-top ir-top`` and ``make -k -j3
reset-check slice-check top-check-6_final`` ran in the same worktree.

Results (``make`` output, this build):

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - ``reset-check``
     - PASS, no unknown control output after reset (0 unknown samples)
   * - ``slice-check``
     - PASS (aspect ratio 1.395, starting utilization 46.0%, macro
       orientation and edges, supply pins, chains)
   * - ``top-check-6_final``
     - PASS (grid reaches every macro and slice, ports on their edges,
       signal routing up to M7)
   * - ``scan-flush-slice``
     - PASS
   * - ``scan-flush-top``
     - PASS, the seven chains at the top's scan ports (four of them through
       the slice copies, 4,532 to 4,536 flops), 9,170 cycles, no error,
       51 min 38 s (3,047 s in Icarus)
   * - ``vt-mix-slice``, ``vt-mix-top``
     - PASS, SLVT 6.4% and 9.3% of cells (limit 25%)
   * - ``clock-levels``
     - PASS; core_clk at port registers across the levels: worst offset
       from the mean 28.2 ps at SS and 38.6 ps at FF (limit 55.6 ps),
       earliest to latest 56.2 ps and 53.2 ps; slice clock pins within
       11.0 ps of each other
   * - ``ir-top``
     - PASS, VDD 1.47% (10.3 mV) and VSS 1.72% (12.1 mV), limit 2%, with
       each slice's current spread over its pin nodes
   * - ``flat-timing``
     - FAIL, setup -8.2 ps (TNS -74.0 ps) at SS in func

Flat timing, as in run 13::

   corner mode   setup WNS  setup TNS  hold WNS   hold TNS   X setup    X hold unannotated  run s  result
   slow   func        -8.2      -74.0      26.1        0.0      18.6      68.9           0    474  FAIL
   slow   shift      159.5        0.0      28.7        0.0    6486.5     105.9           0    434  PASS
   fast   func        99.1        0.0       1.9        0.0     197.8      26.4           0    511  PASS
   fast   shift      487.9        0.0       1.9        0.0    6642.5      26.4           0    475  PASS

The miss is the one listed in ``signoff/pending`` under
``flat_timing/slow/func`` (:doc:`t08_top_slew_ir`).

Before the verdict, the same scan flush of the top had also been run once on
this build into a folder of its own (``DFT_DIR`` outside ``build``): PASS in
53 minutes, 3,141 s of it in Icarus.

The make of the own checks ended with status 2 for the flat-timing miss
alone; every other target passed.

No layout picture was drawn from this build. Its sign-off figures equal
those of runs 10 and 13, whose pictures are ``s04_slice_final.png`` and
``t08_top_final.png``; the databases themselves were not compared.
