Slice rebuild at the RTL freeze
===============================

The slice was rebuilt from synthesis on the frozen RTL (e339291, with the
assertion guard of 7b18fde, which synthesis removes), the grid with the 1 um
macro halo in y, and the stitch that buffers the scan outputs. All stages ran
on eight threads with ``make slice-final slice-views``.

Run 9 reached global route with no overflow and missed setup at SS by 7.9 ps.
The worst path ran from the slot compare of the insert queue onto the pool
write data, and four of its last six cells were hold buffers::

   hold10111/Y (BUFx2_ASAP7_75t_L)   21.72  1146.85 ^
   hold10112/Y (BUFx2_ASAP7_75t_L)   59.35  1248.60 ^
   hold10113/Y (BUFx2_ASAP7_75t_L)   59.72  1373.01 ^
   u_pool0.u_macro/wd_in[104] (fakeram_256x128)
                                              -7.88   slack (VIOLATED)

The hold misses behind them came from the parallel pick of the freeze: a
header now reaches ``wd_in`` from its entry register through two gates. The
entry registers sit below clock gates, whose subtrees were built apart from
the register tree, and at FF they were clocked at 149 ps against 230 ps at
the SRAM clock pin. The SRAM hold of 50 ps and those 81 ps of skew left
``-12.6 ps`` on the shortest paths, and hold repair could buffer only the
nets after the pick, which the slot compare path shares.

Run 10 restarted from the clock tree with the top's leaf padding, now in
``flow/lib/clock.tcl`` and called at both levels: every register leaf gets a
buffer stage at a time until it is within half a stage of the latest leaf at
SS. The first try stopped on a naming fault, since leaf names with escaped
brackets defeated the glob that numbered the stages; the stages are now
numbered by lookup.

::

   [INFO FLW-0957] 778 delay stages ahead of 475 register leaves, leaf means 301.3 to 323.6 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9, global route
     - Run 10, global route
   * - setup WNS, SS (ps)
     - -7.9
     - +17.6
   * - TNS, SS (ps)
     - -7.9
     - 0
   * - hold WNS, FF (ps)
     - -12.6 before repair, hold repair left misses within its margin
     - +9.7
   * - hold buffers added after global route
     - 9
     - 555
   * - overflow
     - 0
     - 0
   * - cells
     - 34,899
     - 34,539
   * - standard-cell area (um2)
     - not reported
     - 4,635.9
   * - SLVT share of cells
     - not reported
     - 6.4%

The worst setup paths of run 10 are the search queue head onto the update
engines' FIFO rows (+17.6 ps, 20 levels) and ``scan_en`` onto the insert
queue's clock gates.

Run 10 then went through detailed route (51 minutes, no violation, 254,007 um
of wire and 374,329 vias), GDS and the hardened views, and was signed off in
full with ``signoff run signoff/umq_slice.toml --record``. The first run
failed only on the pending rows that its fixes had emptied (slack, IR, scan
output port buffers, mutants with the slice bench of 2b47737, and the record).
With those rows removed, the second run ended::

   SIGNOFF PASS umq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7, first sign-off
     - Run 10, sign-off
   * - setup WNS, func, SS (ps)
     - -6.952
     - +0.688
   * - hold WNS, func, FF (ps)
     - +4.8
     - +1.888
   * - static IR drop
     - 1.49% (VDD), 1.79% (VSS)
     - 0.455%
   * - clock latency and skew, SS (ps)
     - 244.3 and 34.6
     - 305.7 and 46.9
   * - clock power (mW)
     - not recorded
     - 6.95
   * - power at the workload (mW)
     - 46.5
     - 49.8
   * - mutants, all and control
     - 24 of 30, 18 of 20 (CI at the freeze)
     - 26 of 30, 19 of 20
   * - DRC violations
     - 0
     - 0

Insertion delay grew by 61 ps and power at the workload by 3.3 mW between the
two runs, which differ in the padding stages and also in the RTL and grid, so
the share of the padding was not separated.
Setup at SS is met with 0.7 ps and hold at FF with 1.9 ps, so the slice has
no margin left for a later ECO. The mutant bar is met with the slice bench
counted; by the top-level bench alone, which is what binds at a release, it
is 25 of 30 (83.3%).

.. figure:: s04_slice_final.png

   The routed slice of run 10.

.. figure:: s04_slice_grt.png

   The slice of run 10 at global route.
