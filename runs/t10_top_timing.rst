Top run 14: routed setup, slew, port buffer and clock slew
==========================================================

Run c02's top failed four items of its own sign-off. Run 14 took c02's top
placement (``3_3_place_gp.odb``) through resizing, the clock tree, routing and
GDS again with the flow of ea39f88, against the c02 slice views, eight flow
threads shared with other runs (six for this one).

Causes
------

* Setup on the ``resp_ready`` fan-out: ``resp_ready`` feeds the four slices and,
  through one buffer, 84 response registers across the spine. Global route
  read +6.8 ps and the routed top -33.8 ps in the flow's own report, and the
  sign-off -30.1 ps. The repair at global route stopped at its 15 ps margin
  well short of the routed loss.
* Slew of 322.1 ps at ``place4100/Y``, a BUFx2 on a slice's search context bit,
  after routing; placement and global route had repaired to 80% of 320 ps.
* ``scan_in[5]`` was stitched straight to its first flop at placement, and the
  stitch after the tree kept that net, so no port buffer.
* Clock slew of 72.5 ps at TT on ``u_search_path.sent[1]_reg/CLK``: the tree
  builder put that register on a leaf 77 um away.

Changes
-------

* The top repairs setup to a 40 ps margin, and slew to 70% of the limit.
* After the chains are stitched again, a scan input that reaches its loads bare
  gets a BUFx2 at its pin (``flow/umq_top/ports.tcl``). In this placement it was
  ``scan_in[6]``.
* A register more than 30 um from its leaf buffer gets a leaf buffer of its own,
  fed from that leaf's input (``sent[1]_reg``, 83.2 um).

Results
-------

::

   [INFO FLW-0961] u_search_path.sent\[1\]_reg moved from clknet_leaf_87_clk_registers to a leaf buffer of its own, 83.2 um away
   [INFO FLW-0962] scan_in[6] had no port buffer; scan_in_6_buffer added
   [INFO RSZ-0032] Inserted 835 hold buffers.
   global route report_worst_slack      worst slack max 42.19
   finish report_worst_slack            worst slack max 41.02

``signoff run signoff/umq_top.toml --only slack,clocks,electrical,levels`` on
this database, with the c02 slice's sign-off report beside it:

::

   FAIL  electrical   13 of 16 items passed
           fail pending/slew/func/SS: nothing fails under the pending row umq_top:electrical:slew/func/SS: remove the row
           fail pending/port_buffers: nothing fails under the pending row umq_top:electrical:port_buffers: remove the row
   FAIL  slack        42 of 43 items passed
           fail pending/setup/func/SS: nothing fails under the pending row umq_top:slack:setup/func/SS: remove the row
   FAIL  clocks       16 of 18 items passed
           fail pending/slew/func/TT: nothing fails under the pending row umq_top:clocks:slew/func/TT: remove the row
   PASS  levels       1 of 1 items passed
   figures: period_ns=1.111 setup_slack_ns=0.044593 hold_slack_ns=0.003508

Every failure left is a pending row that nothing fails under any more, so the
six rows are removed.

=====================================  ===========  ===========
Figure                                 c02          run 14
=====================================  ===========  ===========
Setup at SS, sign-off                  -30.1 ps     +44.6 ps
Hold at FF, sign-off                   +2.0 ps      +3.5 ps
Setup, flow report at global route     +6.8 ps      +42.2 ps
Setup, flow report routed              -33.8 ps     +41.0 ps
Worst slew slack, flow report          -0.007 ps    +30.6 ps
Hold buffers at the clock tree         716          835
Standard cells with fill, cell area    18,347,      18,526,
                                       1,804.1 um2  1,832.9 um2
Router violations                      0            0
=====================================  ===========  ===========

Static drop
-----------

The ``ir`` rows of c02 passed because its ``levels`` check failed: with no
signed-off slice run on the same GDS the command counts no slice power at the
top (c02's top power was 17.4 mW). ``signoff run --only levels,power,ir`` on
the c02 top beside the signed-off c02 slice counts each slice at its own
49.62 mW (215.9 mW in all) and gives VDD 3.05% at u_slice0 (100.227, 218.247)
and VSS 3.32% at u_slice1 (270.723, 217.863), the centre columns of the
slices' M6 pins, as in c01. The project's solver on the same top with each
slice's current at its own pin vias gives VDD 1.66% and VSS 1.61%. The two
``tool:`` rows are back in ``signoff/pending`` with these figures.

The project's flat timing (``make flat-timing``) on this top with the c02 slice
passes, where c02 missed setup by 22.3 ps and hold by 6.4 ps at SS:

::

   corner mode   setup WNS  setup TNS  hold WNS   hold TNS   X setup    X hold unannotated  run s  result
   slow   func         8.7        0.0      13.4        0.0      24.6      50.8           0    479  PASS
   slow   shift      264.8        0.0      17.6        0.0    6513.5      50.8           0    466  PASS
   fast   func       158.0        0.0       3.5        0.0     213.3      21.6           0    542  PASS
   fast   shift      575.7        0.0       3.5        0.0    6650.0      21.6           0    495  PASS

``make clock-levels`` passes at both corners: ``core_clk`` worst offset from the
mean 33.5 ps at SS against 55.6 ps, insertion 445.5 ps, 8,150 registers.

Not run on this database: the rest of the sign-off (drc, lvs, mutants and the
others). The top's own views were
written from it one corner a session (``make top-views``), and their
clock-to-output of ``resp_valid`` differs by corner (749 ps slow, 565 ps
typical, 461 ps fast at the smallest load).

.. image:: t10_top_final.png

The routed top of run 14.
