Integration
===========

The block is handed over as one hard macro, ``umq_top``, with its four
``umq_slice`` instances already placed and routed inside it. ``make handoff``
writes the views of each level into ``build/handoff/REVISION/LEVEL/``, where
REVISION is ``base`` for the first stepping and ``eco`` for the second (ECO A,
then ECO B). Release 1.1 (tag ``v1.1``) wrote the base views from run r04
and the ECO views from run r05, in one build folder. The slice's views are included
for flat analysis and debug only; a chip instantiates ``umq_top`` alone.

Instantiation
-------------

==========================  ================================================
Item                        Value
==========================  ================================================
Cell                        ``umq_top``, hard macro, class BLOCK
Size                        370.98 x 278.10 um (die), core 366.66 x 273.78 um
Signal routing inside       M2 to M7, with the slices' own routing to M6
Supply                      ``VDD`` and ``VSS`` on M9 straps, fed at bumps
Orientation                 any; the bump sites below are in the block's own
                            coordinates
==========================  ================================================

The abstract LEF marks every routing layer as occupied over the whole die, so
no chip-level signal route may cross the macro. Pins are on three edges.

======================================  =====  =====  ==================
Ports                                   Edge   Layer  Position (um)
======================================  =====  =====  ==================
``ins_*`` (insert link)                 west   M4     y = 120.3 to 157.5
``srch_*`` (search link)                east   M4     y = 116.0 to 133.5
``resp_*`` (response link)              east   M4     y = 133.7 to 161.9
``ahb_*``, clocks, resets, test ports   south  M5     x = 179.7 to 190.5
======================================  =====  =====  ==================

The exact pin shapes are in the LEF. The ports and their functions are listed
in the Interface document, section Ports of umq_top.

Clocks and resets
-----------------

==============  ================  ==============  =====================================
Clock           Period            Uncertainty     Used by
==============  ================  ==============  =====================================
``core_clk``    1.111 ns          35 ps setup,    links, slices, context table,
                                  10 ps hold      registers
``fab_clk``     2.222 ns          35 ps setup,    AHB-Lite slave
                                  10 ps hold
==============  ================  ==============  =====================================

The two clocks are asynchronous. Every crossing goes through a two-flop
synchronizer or a bundle held by a handshake, and is bounded by one
``core_clk`` period with ``set_max_delay -ignore_clock_latency``. Each clock
enters on its south pin and drives a buffer trunk of its own inside the block.
Its insertion delay to the registers is part of the timing views, so the chip
clock tree needs no balance point inside the macro.

``core_rst_n`` and ``fab_rst_n`` are asserted asynchronously and released
through synchronizers inside the block, as the Interface document, section
Resets, describes. Each is constrained by one ``core_clk`` period from its
pin, with no hold check.

Port budgets
------------

The block's own constraints count every input and output delay from the mean
clock arrival at its registers, so a chip that meets the budgets below with
its own launch and capture registers meets the block. Each input is driven by
a ``BUFx2_ASAP7_75t_L`` and each output sees 5 fF in the block's own sign-off.

==========================================  ===========  ==============
Ports                                       Input delay  Output delay
==========================================  ===========  ==============
``ins_valid``, ``ins_header``               0.555 ns
``ins_ready``                                            0.500 ns
``srch_*`` inputs                           0.720 ns
``srch_ready``                                           0.720 ns
``resp_ready``                              0.720 ns
``resp_valid``, ``resp_id``,                             0.720 ns
``resp_status``, ``resp_header``
``ahb_*`` inputs (``fab_clk``)              1.100 ns
``ahb_hreadyout``, ``ahb_hresp``,                        1.100 ns
``ahb_hrdata`` (``fab_clk``)
``test_mode``, ``scan_in[0]`` to ``[5]``    0.555 ns
``scan_in[6]`` (``fab_clk``)                1.100 ns
``scan_out[0]`` to ``[5]``                               0.500 ns
``scan_out[6]`` (``fab_clk``)                            1.100 ns
==========================================  ===========  ==============

Minimum input and output delays are 0. ``scan_en`` is timed like a reset,
with one ``core_clk`` period from its pin and no budget.

Power
-----

The block takes its supply only at bump sites, modelled as pad footprints on
its M9 straps. Each rail has 35 sites on a 50 um grid: columns 25 um apart
from x = 16.0 um, alternating VDD and VSS, and rows at y = 34, 84, 134, 184 and
234 um (the Design plan, section Power grid). The chip's bump map must put a
bump of the right rail on each of these sites.

The static drop budget is 3% of the supply, 1% inside a slice and 2% at the
top. Figures of the base revision's run r04 (release 1.1), at the workload's
activity:

=========================================================  ====================
Figure                                                      Value
=========================================================  ====================
Power at the workload, whole block                          228.3 mW
Power of one slice                                          52.7 mW
Drop inside a slice (sign-off)                              VDD 0.58%, VSS 0.76%
Drop at the top, project's solver, slices' pin currents     VDD 1.70%, VSS 1.67%
Drop at the top, sign-off command                           VDD 3.24%, VSS 3.52%
=========================================================  ====================

The sign-off command joins each slice's whole current at the centre column of
its M6 pins, which the slice does not do, so its figure stands open as a fault
of the command (see Misses and estimates).

Scan
----

Seven chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 3 each
pass through the chain of the same number in ``u_slice0`` to ``u_slice3`` in
that order, chains 4 and 5 hold the top's own ``core_clk`` flops, and chain 6
its ``fab_clk`` flops. No chain crosses a clock domain, and synchronizer flops
are left out of the chains. The scan flops shift through an inverting output,
so a chain with an odd number of flops delivers its input inverted.

=======  ============  ============  ============  ==============
Chain    Clock         Flops, base   Flops, ECO    Output
=======  ============  ============  ============  ==============
0        ``core_clk``  4,532         4,536         not inverted
1        ``core_clk``  4,532         4,536         not inverted
2        ``core_clk``  4,532         4,564         not inverted
3        ``core_clk``  4,532         4,540         not inverted
4        ``core_clk``  777           779           inverted
5        ``core_clk``  777           777           inverted
6        ``fab_clk``   84            84            not inverted
=======  ============  ============  ============  ==============

The lengths are those of runs r04 (base) and r05 (ECO revision), traced by
``make scan-flush-top``, which shifts a pattern through every chain of the
routed netlists. The ECO's new flops join the nearest chain.

Shift mode holds ``scan_en`` and ``test_mode`` at 1 and runs both clocks at
100 MHz. ``test_mode`` also selects the reset pins around their
synchronizers, so the tester drives every reset directly during shift. In
functional mode both are held at 0.

Views
-----

Each file below is written from the routed database of its level.

=====================  ====================================================
File                   How it was written
=====================  ====================================================
``LEVEL.gds``          the flow's GDS; the top's holds the slices' GDS
``LEVEL.lef``          ``write_abstract_lef -bloat_occupied_layers`` on the
                       routed database
``LEVEL_SS.lib``,      ``write_timing_model`` on the routed database with its
``LEVEL_TT.lib``,      extracted parasitics, one corner loaded in each session,
``LEVEL_FF.lib``       from the functional constraints without a driving cell
``LEVEL.v``,           the sign-off command's export of the routed database,
``LEVEL.pg.v``         without and with supply pins
``LEVEL_SS.spef`` ...  the sign-off command's extraction, one file a corner
``LEVEL.func.sdc``,    the project's constraints of the two modes
``LEVEL.shift.sdc``
``equiv/``             the sign-off command's equivalence run of the routed
                       netlist against the synthesized one, and
                       ``result.txt`` with its items
``SHA256SUMS``         a checksum of every file
=====================  ====================================================

One corner is loaded in each session because with several corners loaded the
fast view takes the slow clock-to-output and hides hold misses at the next
level. The views are written without ``set_driving_cell`` because
``write_timing_model`` would count the driving cell into every arc. A timing
view of ``umq_top`` contains the paths to its own pins only. Paths inside the
slices are signed off in each slice's own run and in the project's flat timing.

Misses and estimates
--------------------

In release 1.1 the slice of each revision is SIGNOFF PASS, and each
revision's top is open only on the sign-off command's static drop, which the
project lists as a fault of the command, so the release is not signed off.
The base comes from run r04 and the ECO revision from run r05. Run r06, one
``make signoff`` from an empty build folder at one commit, rebuilt the same
databases byte for byte and repeated their figures. What is open or
estimated:

====================================  ============================================
Miss or estimate                      Figure (run r04 unless named)
====================================  ============================================
Hold at FF                            slice +7.1 ps, top +4.5 ps, flat +4.5 ps:
                                      met
Top static drop, sign-off command     VDD 3.24%, VSS 3.52% against 2%, open as a
                                      fault of the command; the project's own
                                      solver with each slice's pin currents gives
                                      VDD 1.70%, VSS 1.67%
Paths through an SRAM                 estimates: the SRAM views are typical only,
                                      with a 10% derate
Power                                 estimate: zero-delay activity, no glitch
                                      power, SRAM power from their Liberty
ECO revision                          the slice is SIGNOFF PASS (setup +5.3
                                      ps, hold +4.3 ps) and the top is open on
                                      the drop rows above only (VDD 3.24%, VSS
                                      3.52%; own solver 1.70%, 1.67%; run r05)
ECO A latency and burst stall         13 cycles of first-candidate latency (the
                                      goal's bound); an insert burst to one
                                      slice stalls the link 501 cycles, see
                                      below
====================================  ============================================

Under ECO A an insert burst to one slice stalls the link for 501 cycles, the
bench's ``burst_link_stall_cycles``: the cycles of the burst in which
``ins_ready`` or ``srch_ready`` is low (Interface document, section ECO
revisions). The longest search wait is 376 cycles against the plan's bound
of 384. A chip that sends inserts to one context at
the link rate must allow for that stall on the search link.
