Top slew and static drop
========================

Run 12 of the top (:doc:`t06_top_rebuild`) missed two sign-off checks, slew
on 13 spine nets and static drop at the slices. This record gives the cause
of each, the fix of the first, and the own check that stands in for the
second. Run 13 is run 12's flow from its clock tree database with the fix
below, on eight threads.

Slew on the spine
-----------------

The 13 pins were BUFx2 drivers by the east slices whose nets run 217 um
along the spine to the west slices' ``srch_`` and ``ins_`` pins. The flow's
final report and the sign-off extraction agreed on the worst pin::

   place4089/Y    320.00  388.95  -68.95 (VIOLATED)

and global route had read no slew miss at all, with 20% of slew margin. The
routed wire of ``net4088`` is 170 um on M6 and 47 um on M5, and its extracted
capacitance is 56.2 fF, against 38 fF by the platform's layer table
(0.176 fF/um on M6). Its resistance, 3.03 kohm, was within 5% of the table.
A fit over the 218 routed nets with more than 50 um of M6 gave a median of
0.210 fF/um on M6, a 90th percentile of 0.269 fF/um and a maximum of
0.291 fF/um, the highest on the spine buses that run between the M6
supply straps. The other layers came out at or below the table.

The top now sets M6 to 0.27 fF/um in its own layer table
(``flow/umq_top/rc.tcl``), which the repair after global route uses. In run
13 that repair found 104 slew misses where run 12 found 63, and resized the
13 drivers to BUFx3. The flow's final report of run 13 has no slew miss,
with the worst pin at 97.6% of the limit.

Static drop at the slices
-------------------------

The ``ir`` check gave 3.50% on VDD and 3.85% on VSS, both at u_slice1
(270.723, 217.863). That point is the centre of the slice's supply pins.
The grid that OpenROAD's ``write_pg_spice`` writes for the same database
shows why. The slice's supply terminal is one node, tied by 1 mohm to 21
nodes, one on each of its M6 pin straps, all at x = 270.723 um::

   R371043 ITermNode_M1_270723_217863 Node_M6_270723_163863 R=1.000000e-03
   ...
   R371063 ITermNode_M1_270723_217863 Node_M6_270723_271863 R=1.000000e-03

So the analysis draws the slice's whole 71.1 mA (49.8 mW at 0.7 V) out of
one column of the top grid, where the slice's cells draw it over 159 um by
111 um. The first-run trials of M7 density, M7 width and via arrays
(:doc:`t06_top_rebuild`) moved the figure little because the resistance
that they changed is not the one in the path.

``scripts/ir_spread.py`` solves that same grid with scipy. It takes the
power of each instance from the sign-off power run, adds the configured
macro power and each slice's own sign-off power, and holds the nodes under
the configured sources at the supply. With each slice's current joined at
its centre column, as the command does, it reproduces the command's
figures to the digit, and with the current spread evenly over the grid
nodes on the slice's M6 pins it gives:

.. list-table::
   :header-rows: 1

   * - Rail
     - sign-off ``ir``
     - own solver, joined at the centre
     - own solver, spread over the pins
   * - VDD
     - 3.50%, 24.5 mV at u_slice1
     - 3.50%, 24.5 mV at u_slice1
     - 1.47%, 10.3 mV on slice 1's north M6 strap
   * - VSS
     - 3.85%, 26.9 mV at u_slice1
     - 3.85%, 26.9 mV at u_slice1
     - 1.72%, 12.1 mV at the insert-side context table

The spread figures are under the top's 2% share, and with the slice's own
0.455% they are under the 3% of the requirements. The two ``ir`` items stay
open in ``signoff/pending`` as tool rows, and ``make ir-top`` (part of the
own checks) stands in. ``make ir-top-fault`` runs the joined model and must
fail, and does. The table's figures are from run 12's database and the same
on run 13's. The even spread over the pin nodes is an assumption, since the
top sees no power map of the slice.

Not done: no current density figure was read, and the bump footprint in
both the command and the own solver is a 3.2 um square on the M9 strap.

Run 13
------

Global route of run 13 reached +15.3 ps of setup and +20.0 ps of hold with
no overflow, and detailed route ended with no violation after its third
optimization pass. ``signoff run signoff/umq_top.toml`` on run 13 ended::

   SIGNOFF OPEN umq_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 12
     - Run 13
   * - setup WNS, SS (ps)
     - +27.4
     - +15.6
   * - hold WNS, FF (ps)
     - +7.0
     - +7.4
   * - slew misses at SS
     - 13, worst 0.389 ns
     - none
   * - static drop, VDD and VSS (open as tool rows)
     - 3.50%, 3.85%
     - 3.50%, 3.85%
   * - placed cells
     - 13,758
     - 13,756
   * - standard-cell area (um2)
     - 1,753.4
     - 1,753.8
   * - power at the workload (mW)
     - 216.6
     - 216.6
   * - DRC
     - 0
     - 0

The first sign-off run on run 13 failed ``electrical`` only because the
two slew rows were still in ``signoff/pending`` (``nothing fails under the
pending row``). It was stopped, the rows were removed, and the run above was
made from the start.

The own checks on run 13 (``make flat-timing clock-levels vt-mix-top
top-check-6_final``) pass but one. Flat timing misses setup by 8.2 ps at SS
in func (TNS -74.0 ps)::

   Startpoint: srch_valid (input port clocked by core_clk)
   Endpoint: u_search_path.port_source[23]_reg
                 720.0 1215.2 ^ input external delay
                        -8.2   slack (VIOLATED)

This is an input budget path. The flat session counts port budgets from the
mean clock arrival at every register of both levels, and its reference
register inside u_slice3 is clocked at 495.2 ps. The top's sign-off counts
them from its own registers, at 442.8 ps, and gives these paths +15.6 ps.
In run 12 the top's sign-off gave +27.4 ps at worst and flat timing +0.7 ps.
Register-to-register paths and paths through the slice ports pass flat
(+18.6 ps setup, +26.4 ps hold at FF through a slice port). The miss stands
in ``signoff/pending`` under ``flat_timing/slow/func``. The slack lost since
run 12 is on the ``srch_valid`` fan-out (a BUFx10 driving 67 fF), which the
repair after global route left at its 15 ps margin. The scan flush of run
13 was not run here; the rebuild from an empty folder runs it.

.. figure:: t08_top_final.png

   The routed top of run 13.
