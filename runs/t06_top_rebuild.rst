Top rebuild on the signed-off slice
===================================

The top was rebuilt from synthesis on the views of the signed-off slice
(:doc:`s04_slice_rebuild`) with the fixes for the misses of
:doc:`t04_top_route`, on eight threads.

``test_mode`` is held at 0 by case analysis in the functional constraints, so
port buffering and slew repair both pass it over. ``flow/umq_top/scan.tcl``
now builds its tree after the stitch: a port buffer, one in the spine, and one
between the pins of each column of slices. At placement, a single port buffer left
787 ps of slew at SS on the farthest slice pin, and the tree leaves 162 ps. The context table at the west edge sits
30 um from its nearest ground bump column. A trial on the placed top of
:doc:`t04_top_route`, with the two tables as the only loads, gave 1.93% of
ground drop with the old M8 straps (1.6 um on a 25 um pitch), 1.52% on a
12.5 um pitch and 1.41% at 2.0 um, the layer's widest, on a 12.5 um pitch,
which the grid now uses. The scan output buffers at the top come from the
stitch, as in the slice.

Run 11 failed its first sign-off on four counts, and each fix went into the
flow before run 12:

* every check that reads the netlist stopped, because the new ``test_mode``
  nets had their buffers' names::

     ERROR: Cannot add cell `\test_mode_east' because a signal with the same name was already created

  The same fault had stopped the first top sign-off with the clock nets. The
  nets now end in ``_net``.
* macros: ``lef/umq_slice: 10 differences from the LEF that the layout was
  made with``. The view sourcing of c75541a gave the stages ahead of the
  clock tree the early LEF from the placed slice, whose obstructions differ.
  Every stage now reads the routed slice's LEF and GDS, and the stages ahead
  of the tree keep only the early timing views.
* electrical: ``slew/func/SS: 15 pins over; worst place4078/Y 0.3886 ns (at
  most 0.32)`` on long spine nets, which placement parasitics had put under
  the limit. The top now repairs slew with a 20% margin.
* slack: ``hold/func/FF: -0.005237 ns, u_search_path.sent[0]_reg/QN to
  table_wdata[19]_reg/SI``, a scan path that global route had met with its
  10 ps margin. The top now repairs hold with a 20 ps margin.

A hold repair on the routed database of run 11 was tried first, as a script
between detailed route and fill. After the repair, ``global_route
-end_incremental`` stopped on congestion (GRT-0116). With
``-allow_congestion`` the detailed router then worked on the whole design and
passed 296,000 violations halfway through its first iteration, so the try was
stopped and the margins above went into a full rebuild instead.

Run 12 was started twice more by hand before it ran through, each time
after a flow change, and the stopped runs left a detailed route process
behind. That process renamed the stage's shared log file as it ended, so the
live run's own rename failed after it had written ``5_2_route.odb``. Fill
and the route copy were then run with the flow's own targets, and ``make
top-final`` did the rest.

In run 12 the trunk and leaf padding balanced the top's registers to 8.6 ps
below the slice registers at SS (467.1 ps through the slice view), with 119
padding stages and two ahead of the register root. Global route had no
overflow. Detailed route took 25 minutes and ended with no violation
(259,077 um of wire, 135,117 vias).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11, final
     - Run 12, global route
     - Run 12, final
   * - setup WNS, SS (ps)
     - +23.7
     - +18.3
     - +24.5
   * - hold WNS, FF (ps)
     - -5.2
     - not reported
     - +7.0
   * - cells
     - 12,220
     - not reported
     - 13,758
   * - standard-cell area (um2)
     - 1,642.3
     - not reported
     - 1,753.4
   * - SLVT share of cells
     - 10.5%
     - not reported
     - 9.4%

The final figures are the flow's, with the RC extraction of its finish stage.
Hold repair after the tree added 2,637 buffers, most of them on scan paths.

``signoff run signoff/umq_top.toml --record`` on run 12 ended::

   SIGNOFF FAIL umq_top (not signed off): 27 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack passed in both modes at every corner (+27.4 ps setup, +7.0 ps hold), and
so did clocks (latency 442 ps, skew 27.3 ps, port skew 14.0 ps at SS),
crossings, structure, equivalence, LVS, DRC (no violation), macros, gate
simulation (24 of 24), bench, coverage (99.3% of lines, 99.3% of branches),
mutants (29 of 30, 18 of 20), levels (the slice's PASS), power (216.6 mW at
the workload, 210.2 mW of it in the slices and tables) and the grid. The two
failures:

* electrical: ``slew/func/SS: 13 pins over; worst place4089/Y 0.389 ns (at
  most 0.32)``, and the same in shift. The 20% margin did not reach these
  pins. ``place4089`` is a BUFx2 at x = 311 um, by the east slices, and its
  net runs along the spine to ``srch_source[12]`` of u_slice0 and u_slice2 in
  the west. The other twelve are alike. A trial on a copy of the routed top
  swapped the 250 buffers that drive slice pins to their SLVT twins, which
  needs no new wire, and ``signoff run --only electrical`` then read
  0.332 ns on two pins. That swap is not in the flow.
* ir: ``drop/VDD: 3.5037 %`` and ``drop/VSS: 3.8489 %`` (at most 2) at
  u_slice1. With the slice signed off, the top's analysis draws each slice's
  own power through the top grid, where the first top run counted the slices
  at 0 W. An own trial with the same layer resistances, sources and
  instance powers read the same 3.85% and 3.50%. Twice the M7 straps gave
  3.33% and 3.06%, and 1.2 um M7 straps gave 3.53% and 3.25%, and full via
  arrays from M7 onto the slices' M6 pins gave 3.68% and 3.29%, so neither
  the M7 straps nor those vias are the main resistance. With the slices at
  0 W the same trial read 1.41% and 1.01%. The slices' own M6 pin straps and
  the bump pitch above them were not varied yet.

.. figure:: t06_top_final.png

   The routed top of run 12.
