Run r03: the short core reset fix laid out again, not signed off
================================================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of aa757d2 (the
reset fix), whose ``build`` was a link to an empty folder, at the pinned
thread counts (flow 8, ECO 8, sign-off 4, top sign-off 8), from 23:44:34 UTC
on 2026-12-24. At 00:07, while the base slice was in detailed routing and
before the ECO stages had copied the patched sources, the clone was moved to
321fa4e, which adds only the bench run ``reset_pulse`` (no file that the
base flow reads changed). It was meant to be release 1.1; three misses below
stop that.

Results
-------

==========================  =============================================
Configuration or check      Result
==========================  =============================================
umq_slice (base)            SIGNOFF FAIL, 24 passed; setup +7.6 ps at SS,
                            hold +4.1 ps at FF, lines and branches 100%,
                            mutants 86.7% (control 100%). Failed: design
                            (13 bench runs, at most 12), rtl (``"sync":
                            true`` for an ``rst_n`` that now clears the
                            pin register asynchronously), electrical
                            (slew at FF, 11 pins over 320 ps, worst
                            325.8 ps, func and shift)
umq_top (base)              SIGNOFF FAIL, 24 passed; setup -9.7 ps at SS
                            (24 of 5,985 endpoints, 104 ps in all, every
                            one from ``resp_ready`` into the response
                            port register), hold +1.4 ps at FF; design
                            (13 runs); levels (the slice's FAIL); ir open
                            on the two ``tool:`` rows (VDD 3.24%, VSS
                            3.52%). The own drop solver did not run, as
                            it follows the top's sign-off
Base own checks             reset check, floorplan checks, scan flush
                            (4 slice and 7 top chains, 0 errors), Vt mix
                            (6.4%, 11.7% SLVT) and clock levels pass;
                            flat timing fails, setup -1.2 ps at SS
==========================  =============================================

The clone was then stopped by hand at 02:52:48 UTC, while ECO B after A was
in its second router call, since the run could no longer give a release and
would have ended after the session's landing. The ECO top, both ECO
sign-offs and the ECO revision's own checks did not run. Stage time: base
slice routed with views at 00:38, base top routed at 01:02:54.

After the run, at b718f23 (the bench run folded into ``reset_traffic`` and
``"sync": false``), ``signoff run signoff/umq_slice.toml --only
design,rtl,crossings`` on a copy of this run's base slice passed all three
(14, 6 and 2 items), and ``signoff run signoff/umq_top.toml --only design``
passed (14 items). The folded bench case was run with a -O0 Verilator build
only: ``reset_traffic`` fails on the RTL before the fix (8 failures) and
passes on the fixed RTL and on its ECO revision. The sign-off's bench,
gatesim, coverage and mutant checks have not run at b718f23.

Slice slew at FF
----------------

The 11 pins are loads of one net, ``net4354``, which a ``BUFx10`` added by
placement repair (``place4355``) drives into 57 ``NAND2x1`` inputs in a
column 4.6 um wide and 35.6 um tall (x 54.5 to 59.1, y 31.5 to 67.1)::

   slew/func/FF   11 pins over; worst _39873_/A 0.3258 ns (at most 0.32)
   slew/func/SS   0 pins over; worst _39873_/A 0.3088 ns

The same 11 pins are over with the FF Liberty alone and the flow's own
6_final.spef (OpenSTA, 325.8 ps), so the extraction agrees; the routed repair
(``flow/lib/route_repair.tcl``), which swaps the driver of a slew miss to its
SLVT twin, reported none. The SLVT twin would not have been enough: with
``place4355`` replaced by ``BUFx10_ASAP7_75t_SL`` the worst pin still reads
323.6 ps at FF, because the slew is the wire's. The net must be split before
routing. A 300 ps bound in the routed repair's slew check was written and
dropped for that reason before any run.

Probe p01, from a copy of r03's globally placed slice, added
``set_max_fanout 24`` and ``repair_design`` to the placement repair
(``flow/lib/place_repair.tcl``, in that session only): 477 buffers in 303
nets, global route slack -5.7 ps against -21.1 ps in r03, routed repair
+10.1 ps and 55 SLVT swaps in the flow's STA. ``signoff run
signoff/umq_slice.toml --only electrical,slack`` on it (8 threads)::

   slew/func/SS  0 pins over; worst place3913/A 0.3178 ns (at most 0.32)
   slew/func/FF  0 pins over; worst place3913/A 0.2885 ns (at most 0.32)
   slack         48 of 48 items passed; setup +5.6 ps at SS, hold +7.1 ps at FF

The change is on main. The worst slew at SS is 2.2 ps inside the limit. No
other check of the command and no own check ran on p01, and the top and the
ECO revision were not rebuilt on it.

Top setup
---------

Every failing endpoint is a bit of the response port register fed from
``resp_ready`` (skid buffer load). From the input buffer the path runs
through a ``NOR2x2`` and eight buffers in series (``place3927``,
``fanout4929``, ``load_slew4934``, ``load_slew4932``, ``fanout4922``,
``load_slew4928``, ``load_slew4924``, ``load_slew4923``) before the
``OR3``/``OA211`` at the D pin, and the capture leaf
(``clkbuf_leaf_108_clk_registers``) reaches ``resp_header[26]_reg`` 63 ps
before the port clock reference that the input delay counts from::

   setup/func/SS  -0.009668 ns, resp_ready to resp_header[26]_reg/D;
                  24 of 5985 endpoints miss, by 0.1044 ns in all

The flow saw the miss from the clock tree on: -10.9 ps after the tree's
repair, -20.2 ps after global routing, -16.7 ps after the routed repair (its
own STA), all at ``resp_header[26]_reg/D``. Release 1.0's top met +8.0 ps
with the same merge RTL, so the new synthesis and placement lengthened this
tree. The fix belongs in the top's flow (the buffering of ``resp_ready``'s
load and the leaf of the response port register), with a rebuild of the
top.

ECO stage
---------

ECO A on this run's base::

   eco eco_a: 98 cells added, 4 moved, 14 resized, 15 removed (102 added or moved against a budget of 300)
   eco eco_a: 214 signal nets with changed pins to route again, 2 clock leaves with new flops to join
   signal: the router stopped at u_insert_queue.entry\[0\].stored\[68\]_reg/SE
   eco eco_a: 42 signal nets in the router's 27 markers routed again, 22 of them kept until now
   eco eco_a: 117 signal nets in the router's 217 markers routed again, 103 of them kept until now
   eco eco_a: 0 routing violations
   eco eco_a: 340 signal nets routed again, 2 clock leaves joined
   eco eco_a: setup -77.5 ps, hold -7.1 ps

The routed repair then swapped 54 cells and read +10.1 ps of setup and
-7.1 ps of hold in the flow's STA (the base slice read -6.9 ps there and
+4.1 ps at sign-off). ECO A's rebuilt removal selects took the new names
(``_10198_`` and the seven others take patched nets at levels 4 and 5). The
second router call went from 293 markers to 2 at its third pass, held 2 to
about the 40th, and then rose to 217, where it ended at the 64th; the third
call, from those 217, reached 0.

ECO B after A: 108 cells added, 59 removed, 262 signal nets and 10 clock
leaves; the first call ended at 69 markers, and the second (80 nets, 47 kept)
went 592, 30, 13, 7, 5 and then rose to 159 and back to 92 by its 36th pass,
where the run was stopped.

A probe in the development tree cut the second and later calls at 16 passes
and allowed a fourth: ECO A's calls ended at 2, 1 and 1 markers, the same
marker stayed through the clock stitch call, and the probe was stopped. The
cut is not taken, since the uncut calls reached 0 on ECO A.

Not run or not judged
---------------------

The ECO top, both ECO sign-offs, the ECO proofs, the ECO own checks, the own
drop solver at the top (it follows the top's sign-off, which failed), the
hand-off and ECO B alone. ``runs/signoff.csv`` was rewritten by the base
runs with ``--record`` but is not committed from this run, since the run is
not a release. Pictures: ``r03_slice_final.png``, ``r03_top_final.png``.
