Run c06: one ``make signoff`` from an empty build folder at 0a8cc22
===================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in an empty build folder on commit
0a8cc22 at eight flow threads, from 17:03 to 18:45 (1 h 42 min) on this
machine. The commit changed three things in the slice's flow after run c05:
the SRAM clock pins ask 20 ps of extra hold in the repairs instead of 30, the
inputs ask 10 ps of extra hold in the repairs, and the routed repair keeps a
10 ps setup margin.

Slice: SIGNOFF PASS
-------------------

::

   SIGNOFF PASS umq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.010332 hold_slack_ns=0.001308 cell_area_um2=4716.6 wire_length_um=2.6095e+05 power_mw=49.882

The ``lock`` check reads the locked limits from outside the checkout and was
not applicable in the run's folder; CI runs it in the checkout.

=====================================  ==================  ==================
Figure                                 c05                 c06
=====================================  ==================  ==================
Setup at global route (flow)           -16.1 ps            -13.3 ps
Hold at global route, SRAM data        not read            21.6 ps short of
(flow, 20 ps above the constraints)                        the repairs' aim
Routed, before the routed repair       -26.0 ps            -23.5 ps (TNS -491.7)
Threshold-voltage swaps                20                  31
Setup at SS (sign-off)                 -3.9 ps             +10.3 ps
Hold at FF (sign-off)                  -0.6 ps (input)     +1.3 ps
Cell area, power                       4,779.2, 49.89 mW   4,716.6, 49.88 mW
Router violations by pass              1,228, 16, 0        12,289, 1,607,
                                                           1,225, 35, 0
=====================================  ==================  ==================

The flow's routed report read hold -16.6 ps at ``u_pool0.u_macro/wd_in[5]``
with the repairs' 30 ps at the SRAM clock pins, which is +3.4 ps against the
constraints' 10 ps; the pool SRAM clock arrives late at FF through the
65 ps stage ``clkbuf_5_14__f_core_clk_regs``, which drives a long clock wire
towards the pool.

Top: SIGNOFF OPEN on the two ``tool:`` rows of ``ir``
-----------------------------------------------------

::

   SIGNOFF OPEN umq_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record
   fail drop/VDD: 3.0691 % (at most 2), 21.5 mV at u_slice0 (100.227, 218.247) [open: tool: ...]
   fail drop/VSS: 3.3346 % (at most 2), 23.3 mV at u_slice1 (270.723, 217.863) [open: tool: ...]
   setup_slack_ns=0.028205 hold_slack_ns=0.003471 cell_area_um2=1695.2 power_mw=217.01

The two ``tool:`` rows are still true: the command joins each slice's current
at the centre column of its M6 pins. The project's own solver with each
slice's current at its pin vias (``make ir-top``) gives VDD 1.65% and VSS
1.61% against 2%.

Own checks
----------

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
Reset check, floorplan checks          pass
Scan flush                             pass at both levels
Vt mix                                 SLVT 5.5% slice, 11.0% top (pass)
Clock report                           worst offset 44.5 ps at SS, 49.7 ps at FF
                                       of 55.6 (pass)
Flat timing                            fail: setup -22.0 ps at SS func, one
                                       endpoint; hold +24.9 ps at SS, +2.1 ps
                                       at FF
Drop at the top (``make ir-top``)      VDD 1.65%, VSS 1.61% (pass)
=====================================  ==========================================

The flat miss runs from the top's ``scan_in[1]`` to
``u_slice0/stat_span[5]_reg/SI``. The top's net from a BUFx6f beside the port
(``place4518``) to u_slice0's pin is 288 um long and takes 270 ps at SS; the
slice then adds six hold buffers (134 ps). The top's own timing, through the
slice's view, passed the same path (top setup +28.2 ps), so the view and the
flat session still disagree on this path. Of the top's nets, this one and
``net4516`` (283.7 um) are the only two-pin nets over 250 um.

Run t12: the top rebuilt on c06's slice with repeaters
-------------------------------------------------------

The top's placement repair now breaks wires longer than 250 um (commit
b00f67c). The top was rebuilt from c06's global placement on c06's slice
(same folder contents, ``make top-final`` then ``make flat-timing``): the
repair found 11 long wires and 42 fan-out violations and inserted 359 buffers
in 53 nets (c06: 107 buffers in 75 nets, with slew). The clock tree stage
added 1,487 hold buffers (c06: 4). Global route read setup +0.7 ps against
the top's 40 ps repair margin (c06: +27.0 ps), and the routed repair's report
read setup +12.1 ps and hold 0.0 ps with the repairs' input hold margin.

Flat timing passed::

   corner mode   setup WNS  setup TNS  hold WNS   hold TNS   X setup    X hold
   slow   func         8.9        0.0      29.4        0.0      43.6      84.8
   slow   shift       82.5        0.0      29.4        0.0    6481.8      84.8
   fast   func       143.5        0.0       2.1        0.0     235.8      29.6
   fast   shift      520.8        0.0       7.4        0.0    6678.0      37.6

The top's sign-off did not run on t12; run c07 rebuilds both levels from an
empty folder on b00f67c.

Run s14: the clock tree stage's repairs on global route parasitics (not adopted)
--------------------------------------------------------------------------------

A probe of c06's slice after global route, with placement estimates and again
with a global route, read the pool SRAMs' clock pins 34 ps later at FF with
the global route (``u_pool0.u_macro/clk`` 182.3 to 216.4 ps) and the pool
write data up to 37 ps slower at SS (``wd_in[115]`` setup +23.7 ps on the
estimate). The bits that missed setup at global route held hold by 31 to
37 ps, and the bits that missed hold held setup by 53 to 86 ps: the clock
tree stage's repairs had placed their hold buffers for wires that global route
did not give them.

Run s14 took c06's placement and ran the clock tree stage with a global route
before its repairs (``estimate_parasitics -global_routing``). Before those
repairs the stage read setup -82.2 ps and 2,752 hold misses, and its hold
repair inserted only 2 buffers. At global route the stage's own repair then
met hold to its margin (58 buffers) and read setup -9.7 ps (TNS -13.6 ps) on
``u_insert_queue.oldest[0]_reg`` to ``u_pool0.u_macro/wd_in[13]``, whose last
hold buffer, a BUFx2, drives the long wire to the macro pin (56 ps at SS).
It was judged at global route only and not adopted, since c06 passed; the
patch is not in the flow.

.. image:: s14_slice_grt.png

The slice of run s14 after global route.

.. image:: c06_top_final.png

The routed top of run c06.

.. image:: t12_top_final.png

The routed top of run t12, with the long-wire repeaters.
