Run c03: both levels rebuilt from an empty build folder
=======================================================

Run c03 rebuilt the slice and the top from an empty build folder on this
machine, at eight flow threads, and ran the sign-off of both levels and the
project's own checks. It did not run as one ``make signoff`` on one commit.
The steps, in order:

==============  ===========  ================================================================
Time (UTC)      Commit       Step
==============  ===========  ================================================================
22:31 - 00:51   e680e55      ``make slice-final slice-views`` in the empty folder, the first
                             step of ``make signoff``; the checkout moved to b7e494a at
                             23:44, which changes no input of the slice
00:51 - 01:20   b7e494a      ``make signoff``: the slice's sign-off beside the top's flow.
                             Stopping that sign-off by its process group stopped the whole
                             ``make signoff`` during the top's detailed routing
01:21 - 01:51   b7e494a      ``make top-route``
01:46 - 02:16   fd030a4      ``make signoff-slice-only`` (two new bench cases, no flow change)
01:54 - 02:09   fd030a4,     ``make top-final``, then the top's routed repair by hand with the
                c50d71a      commands that c50d71a adds to ``make``, then ``make top-final``
                             again
01:59 -         c50d71a      the own checks (``make -k -j 4`` of the checks of ``make
                             signoff``), and again for the top after its repair
02:16 -         c50d71a      ``make signoff-top-only SIGNOFF_THREADS=8``, then ``make ir-top``
==============  ===========  ================================================================

The slice is the first built from the RTL of c50282b (assertion guards in
each module). c02's slice came from the RTL of 4c776a1 and synthesized to
27,391 cells; c03's to 28,062. The two differ only in the guards, which the
sign-off's ``rtl`` and ``equiv`` checks pass on both.

Slice
-----

::

   SIGNOFF FAIL umq_slice (not signed off): 25 passed; failed: slack, electrical, record
   fail hold/func/FF: -0.009589 ns (at least 0), u_insert_queue.entry[1].stored[67]_reg/QN to u_pool0.u_macro/wd_in[67]; 15 of 14451 endpoints miss, by 0.05347 ns in all
   fail slew/func/SS: 3 pins over; worst place5082/A 0.3258 ns (at most 0.32), _29818_/A 0.3241 ns (at most 0.32)
   fail cell_area_um2: 4581.2, recorded as 4482.6 (within 89.7)
   fail synth_cells: 28062, recorded as 27391 (within 548)

All 15 hold misses are on SRAM data inputs, which need 50 ps of hold. The flow
repairs hold to 10 ps at the clock tree and at global route; after detailed
routing and extraction the slice's own report read -8.4 ps, and the sign-off
-9.6 ps. The routed repair stage swaps threshold voltages only, which cannot
slow these paths enough (one SLVT cell among four buffers on the worst path).
A routed stage that puts buffers ahead of the 16 endpoints under 8 ps (23
buffers), legalises only them and routes only their 39 nets again was tried on
a copy of the routed slice. The router still walks the whole block in every
pass. A second try, at four threads beside the top's sign-off, spent 8
minutes on pin access and 26 minutes on its first pass, and its violations
went 471, 220, 213 and 163 over four passes; it was stopped in the fifth,
74 minutes in. The stage is not in the flow: the hold margin at the SRAM
inputs has to be there before detailed routing.

The slew misses remain after the routed repair swapped the driver of the worst
net (``_28731_``, OR3x1) to its SLVT twin; the flow's own report reads the same
325.8 ps.

======================================  ==================  ==================
Figure                                  c02 (4c776a1 RTL)   c03
======================================  ==================  ==================
Cells at synthesis                      27,391              28,062
Hold buffers at the clock tree          2,002               2,098
Placed cells, cell area                 31,903, 4,482.6     33,633, 4,581.2
Setup at SS (sign-off)                  +8.7 ps             +5.0 ps
Hold at FF (sign-off)                   +3.9 ps             -9.6 ps
Power, static drop                      49.6 mW, 0.414%     49.7 mW, 0.497%
Mutants, all and control                25 of 30, 19 of 20  26 of 30, 20 of 20
Router violations                       0                   0
======================================  ==================  ==================

The bench case ``odd_then_pending`` kills ``same_slot[1]`` of the candidate
combine. The survivors are ``any_pick`` and ``other_pick`` of the insert
queue's pool write order, ``fifo_tag`` of an update engine and the search
queue's ``full``. The first two delay one staged header's pool write, which
no output shows until the entry retires (a trace of every slice output
matched the RTL over the slice bench on eight seeds and three random runs of
36,000 cycles); ``fifo_tag`` writes an entry that is always rewritten before
it is read; ``full`` changes only at a fill of ten, which the credits never
allow.

Top
---

::

   SIGNOFF FAIL umq_top (not signed off): 24 passed; failed: slack, electrical, levels, record; open: ir
   fail slew/func/SS: 25 pins over; worst _11910_/A2 0.3276 ns (at most 0.32), _11876_/A2 0.3276 ns (at most 0.32)
   fail slew/func/FF: 30 pins over; worst _11910_/A2 0.3424 ns (at most 0.32), _11876_/A2 0.3424 ns (at most 0.32)
   fail hold/func/SS: -0.007972 ns (at least 0), scan_in[5] to u_registers.g_slice[3].u_discard_count.count[8]_reg/SI; 1 of 4347 endpoints miss
   fail hold/func/FF: -0.004003 ns (at least 0), scan_in[5] to u_registers.g_slice[3].u_discard_count.count[8]_reg/SI; 5 of 4347 endpoints miss
   fail umq_slice: /var/cache/umq/rel-build/signoff/umq_slice/report.json says FAIL
   fail cell_area_um2: 1624.5, recorded as 1753.4 (within 35.1)
   fail drop/VDD: 3.0564 % (at most 2), 21.4 mV at u_slice0 (100.227, 218.247) [open: tool: ...]
   fail drop/VSS: 3.3206 % (at most 2), 23.2 mV at u_slice1 (270.723, 217.863) [open: tool: ...]

Setup is +46.9 ps, clocks pass (the clock slew at TT that c02 missed), and so
do drc, lvs, gatesim, equivalence, coverage (99.3% of lines and branches) and
mutants (28 of 30, 19 of 20 in control: ``fifo_source`` is now killed by the
bench case ``removal_wait``). ``levels`` fails because the slice's own run
failed, and ``record`` because its cell area is still c01's.

The hold miss on ``scan_in[5]`` comes from the port budget's reference. The
flow sources the constraints after the clock tree, where the register at the
mean arrival was ``slice_ins_header[45]_reg``; on the routed top the sign-off
takes ``slice_srch_context[15]_reg``, whose clock arrives earlier, so every
input's minimum arrival moves earlier, and this path had only the flow's 10 ps
of hold margin. Run 14, on c02's placement, passed the same check.

The top's own hold repair at the clock tree added 704 buffers (835 in run 14,
716 in c02). Its routed database, before the routed repair, read setup
+41.2 ps and hold +3.8 ps in the flow's report, and 30 pins over the slew
limit on one net: a BUFx10 (``place3635``) with 106 loads at 338.3 ps. The
routed repair swapped it to its SLVT twin, which left 327.6 ps.

Own checks
----------

``make -k -j 4`` of the checks of ``make signoff`` ran on the slice and on the
top before its routed repair, and the checks that read the top ran again
after it (``make top-check-6_final scan-flush-top vt-mix-top flat-timing
clock-levels``), with the same figures.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Reset check, floorplan checks          pass
Scan flush                             slice 4 chains, top 7 chains (4,532 to
                                       4,536, 779, 779 and 84 flops), 0 errors
Vt mix                                 SLVT 5.7% slice, 11.2% top (pass)
Clock report                           27.5 ps at SS, 35.7 ps at FF of 55.6 (pass)
Flat timing                            fail: hold -14.2 ps at SS on ``scan_in[5]``
Drop at the top (``make ir-top``)      VDD 1.65%, VSS 1.60% (pass)
Drop fault case (``ir-top-fault``)     fails as it should, VSS 3.32% at
                                       u_slice1 (270.723, 217.863)
=====================================  ==========================================

::

   corner mode   setup WNS  setup TNS  hold WNS   hold TNS   X setup    X hold unannotated  run s  result
   slow   func         5.0        0.0     -14.2      -14.2      20.4      74.9           0    347  FAIL
   slow   shift      199.9        0.0      -8.9       -8.9    6509.6      74.9           0    307  FAIL
   fast   func       149.9        0.0      -8.8     -181.9     214.9      33.8           0    356  FAIL
   fast   shift      572.9        0.0       2.6        0.0    6650.9      39.0           0    334  PASS

Flat setup passes where c02 missed it by 22.3 ps. The hold miss at SS is the
same input as the top's own: its budget counts from a slice register's early
arrival (417.3 ps) and the capture is a top register on a padded leaf
(489.2 ps). The hold miss at FF is the slices' SRAM data inputs.

Not done in this run
--------------------

The top's record rows, which still hold c01's figures, were not renewed, and
neither were the slice's. No layout check ran on an ECO revision.

.. image:: c03_slice_final.png

The routed slice of run c03.

.. image:: c03_top_final.png

The routed top of run c03, after its routed repair.
