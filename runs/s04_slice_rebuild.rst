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

.. figure:: s04_slice_grt.png

   The slice of run 10 at global route.
