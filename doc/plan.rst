Design plan
===========

Hichiriki-UMQ is built as one top level, ``umq_top``, around four instances of
one hardened partition, ``umq_slice``, in ASAP7 at 900 MHz. The top holds the
context table, the steering of inserts and searches, the response merge and an
AHB-Lite slave on ``fab_clk``. Each slice holds 256 header slots with their
source and tag bitmaps, and runs the search-update loop. What is seen at the
ports and registers is specified in the interface document, and this plan
gives the design behind it, its floorplan, clocking, power and budgets.

The cell counts of the slice come from its synthesis. Every other area, and
every outline and timing figure, is an estimate until the flow measures it.
Timing figures that pass through an SRAM rest on the typical-only Liberty of
the kit's SRAM macros with a 10% derate, so they remain estimates after that.

Block diagram
-------------

The insert link enters on the west edge. Its port register feeds the H8 hash,
which addresses table copy A (``fakeram_256x64``). The table word is compared
against the three ways in the next cycle, the steering picks one slice, and the
header is written into that slice's insert queue. The search link enters on the
east edge and takes the same path through table copy B to a slice's search
queue, or to the top's four-entry unknown-response queue when
``CTRL.MISS_STRICT`` is set and the context misses. Each slice answers through
its own response register. The merge at the east end of the spine moves one
response a cycle from the four slices and the unknown-response queue into the
``resp_`` port register, which is a two-entry skid buffer. The credit logic
reads each slice's ``stat_`` bus and drives ``ins_ready`` and ``srch_ready``.
The AHB-Lite slave, the clock crossing, the registers, the counters and the
table write path sit in the centre of the spine, and each slice receives its
``cfg_ctrl`` bus from a ``core_clk`` register there.

Top pipeline
------------

Edges are counted from the acceptance of a transfer at edge 0.

====  ==============================================  ==============================================
Edge  Insert path (west)                              Search path (east)
====  ==============================================  ==============================================
0     port register takes the insert                  port register takes the search
1     copy A samples set H8(context), header moves    copy B samples set H8(context), search moves
      to the lookup register                          to the lookup register
2     slice pin registers take the header (after      slice search queue takes the search, or the
      the compare and steering in cycle 1 to 2), or   unknown-response queue takes its response
      the insert is dropped
8                                                     slice response register
9                                                     ``resp_`` port register, ``resp_valid`` high
====  ==============================================  ==============================================

The table output is not registered on its own. It feeds the compare and the
steering, whose result is captured at the slice pins at edge 2, and no
lookup ever waits with the macro's output pending. A table read or a
``TABLE_HI`` write takes one core cycle in which neither copy is looked up, and
a ``TABLE_LO`` write, which only loads the held low word, takes none. The
credit logic lowers both ready outputs one cycle ahead of that cycle, so that
the transfer in each port register simply waits.

Credits
-------

The ready flops are loaded at every edge. A slice registers a transfer at its
pins at edge 2, counts it in its queue from then, and loads ``stat_ins_free``
and ``stat_srch_free`` at the next edge. The report that the ready flop sees at
edge k was loaded at edge k-1, so it covers every transfer accepted up to edge
k-4. The transfer of edge k-3 has reached its slice and is charged to that
slice alone. Those of edges k-2 and k-1, and one at edge k whenever ready was
high, have no known slice yet and are charged to every slice. With the one
that ready allows at edge k+1, a slice needs five free entries at the full
link rate, or four when it did not take the transfer of edge k-3. A dropped
insert and an unknown-context search stop being charged at edge 2, when their
fate is known.

At the rated load a slice receives an insert every four cycles. An insert holds
its entry from edge 2 until its pool write and both bitmap writes are done, and
leaves the queue at the edge after the last of them. Its update engine reads
the rows at edge 5 at the earliest and writes them two cycles after the read.
The bitmap ports of a slice are busy with searches and removals in two
adjacent cycles out of every four (the row read of each search and the
write-back of the one before). In the worst phase these delay both the read
and the write by two cycles, to edges 7 and 11, so an insert holds its entry
for at most ten cycles and a slice holds at most three insert entries. A
search holds its queue entry from edge 2 until it is popped at edge 4, after
its row read at edge 3, since the previous search of the slice decides exactly
then.

With searches that name both source and tag, the worst cases do not meet. A
slice reports three insert entries only when it took no insert at edge k-3,
and two when it did, so the need is at most seven entries in either case.

=============================================  ============  ============
Item                                           Insert queue  Search queue
=============================================  ============  ============
Entries per slice                              8             8
Entries held and reported, at the rated load   3             1
Transfers charged and not yet reported         3             3
Next transfer                                  1             1
Margin                                         1             3
=============================================  ============  ============

A wildcard match adds a read, modify and write on the update engine of the
matched half, which the engine takes ahead of inserts (see Port priority), so
with wildcard searches in the rated load a slice can hold a fourth insert
entry. The insert margin is then zero or less in the worst phase, and the
claim that ready stays high at the rated load rests on the workload run, which
mixes wildcard searches into the rated load and fails if either ready output
falls.

A queue of four entries could not keep ready high at all, because four
transfers in flight plus the next one need five free entries. The
unknown-response queue also has four entries, and its count is seen without
delay, so with searches accepted every cycle ``srch_ready`` stays high only
while it is empty. This costs nothing at the rated load, where no context
misses.

Slice
-----

Slots per slice is the parameter ``SLOTS`` of ``umq_slice``, which takes its
default from ``SLICE_SLOTS`` in ``umq_pkg``. The requirements allow 256 to 512,
and it is set to 256. The first synthesis
at 512 slots gave 45,915 cells per slice (about 5,319 um2 of standard cells),
far above the 26,000 planned. At 256 slots it gave 27,989 cells (12,399 um2
with the six macros, about 3,366 um2 of standard cells), which is the setting
in the allowed range nearest 26,000. The six macros stay at every setting,
because the requirements fix 26 macros, so at 256 slots half of the words of
each pool macro go unused.

Data structures
~~~~~~~~~~~~~~~

Slot s lives in half s[0] at index s[7:1]. Consecutive slots alternate halves,
so consecutive inserts use different bitmap and pool ports.

===================  ===========================  ===========================  =================================================
Structure            Size                         Held in                      Content
===================  ===========================  ===========================  =================================================
slot pool            2 x 256 x 128 bits, words    ``pool0``, ``pool1``         header of each slot at word s[7:1] of its half
                     0 to 127 used                (``fakeram_256x128``)
source bitmaps       2 x 64 rows x 256 bits,      ``src0``, ``src1``           row H6S(context, source), bit s[7:1] of the half
                     bits 127:0 used              (``fakeram7_64x256``)
tag bitmaps          2 x 64 rows x 256 bits,      ``tag0``, ``tag1``           row H6T(context, tag), bit s[7:1] of the half
                     bits 127:0 used              (``fakeram7_64x256``)
valid bitmap         256 bits (2 x 128)           flops                        slot present
age mask             256 bits (2 x 128)           flops                        slot at or after the ring head
held row copies      4 x 128 bits                 flops                        the rows of the current search, one per bitmap
                                                                               macro, with every later write applied
rejected mask        256 bits (2 x 128)           flops                        candidates that the current search rejected
ring                 head, tail 8 bits each,      flops                        allocation order
                     span, occupancy 10 bits
insert queue         8 x (128 + 8 + 12) bits      flops                        header, slot and both rows of each entry, four
                                                                               staging (oldest) and four landing entries
search queue         8 x 90 bits                  flops                        searches waiting for the bitmaps
response register    147 bits                     flops                        one response with its valid bit
===================  ===========================  ===========================  =================================================

Each half uses the low 128 bits of every 256-bit bitmap row, with bit s[7:1]
for slot s. Every write to a bitmap macro (the clear, a write-back and an
update) puts zeros into bits 255:128, and no read uses them.

Every macro output is registered in the cycle that it arrives, because the kit
model drives unknown data when ``ce_in`` is low and nothing may rely on the
macro holding its output.

Search pipeline
~~~~~~~~~~~~~~~

====  ===========================================================================
Edge  Stage (search accepted at the top at edge 0, slice idle)
====  ===========================================================================
2     search queue, H6S and H6T of the head entry
3     the four bitmap macros sample the source and tag rows (a wildcard side reads
      nothing and counts as all ones)
4     held row copies registered, with writes to their rows in that cycle merged
5     AND of the copies, the valid bitmap and the inverted rejected mask, age
      mask from the ring head, find-first over the 128 slots of each half,
      combine with the oldest staged insert still waiting for its bitmap update,
      oldest candidate to the slot register
6     the pool half of the candidate samples its index
7     full compare (from the pool, or from the insert queue if the header is not
      yet written), decision register
8     slice response register, valid bit cleared and held copies written back on
      a match
9     ``resp_`` port register at the top
====  ===========================================================================

A search reads its rows at edge R = max(a + 3, D), where a is its acceptance
edge (one later if an AHB table access held it) and D is the edge of the final
decision of the previous search in the slice. It decides at R + 4 + 3c, where c
is the number of candidates it rejects, because each rejection costs a new
find-first, pool read and compare without a new bitmap read. A search with no
candidate decides at R + 4 like one that matches. The candidate logic also
reports whether a further candidate exists, so the compare that rejects the
last candidate decides no match at once, at R + 4 + 3(c - 1). The next search waits before
its pool read while the slice's response register holds a response that the
merge has not granted. This schedule gives one first-candidate search every
four cycles per slice and the latency rules of the interface document, section
Latency and throughput.

The held copies are written back at the edge after the final decision, which
is also the edge at which the next search loads its own copies from the rows
it read at the decision edge. The removal is forwarded into those new copies.
That edge is the only one at which the old copies still exist, which is why a
removal must never lose its port to an insert.

Insert pipeline
~~~~~~~~~~~~~~~

====================  ======================================================================
Edge                  Step
====================  ======================================================================
2                     header and valid registered at the slice pins, header written into its
                      queue entry
3                     slot allocated at the ring tail, valid bit set, entry visible to the
                      search as a staged candidate
4 or later            pool written when its port is free, update engine of the half takes
                      the entry
5 or later            source and tag rows read in the entry's half
6 or later            rows registered, with writes to the same rows merged
7 or later            rows written with the slot bit set, held copies of those rows take the
                      bit, and the entry stops being a staged candidate
====================  ======================================================================

Only the four oldest entries (staging) may start their bitmap update or pool
write. All eight hold allocated slots. An entry whose bitmap update is still
pending is a candidate in its own right. The queue compares the stored rows of
every such entry with the rows of the current search and offers the oldest one
that the search has not rejected to the combine step, so that a search finds
the header although its bits are not yet in the macros or in the held copies.
A staged insert whose slot is matched before its bitmap update cancels that
update and its pool write.

Because an entry is a candidate from allocation, the five-cycle visibility
rule holds however long an insert waits for a bitmap port.

Port priority
~~~~~~~~~~~~~

Each bitmap macro has one port. In the base design the order is search row
reads, then removals (held-copy write-backs and the read, modify and write of
a wildcard side), then inserts. Each half has one update engine, which takes a
wildcard removal ahead of an insert and does one read, modify and write every
three cycles. Its row buffer follows every write-back to its row. Each pool
macro serves candidate reads ahead of insert writes.

Held copies, rejected mask and stale bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the edge at which a copy is registered until it is written back or
dropped, every write to its row is applied to it, whether it is an insert's
set or a removal's clear. A rejected candidate is set in the rejected mask and
never cleared in the copies. The exception is a stale bit, found when the
rejected header's own hash differs from the row, which is cleared in the copy.
Only a match writes copies back, and only the two copies of the matched slot's
half, so a stale bit leaves the macro only when a search that cleared it in its
copy ends with a match in the same half. Copies are dropped otherwise. A
wildcard side was not read, and on a match its row is cleared by the update
engine with a separate read, modify and write. The rejected mask is cleared
when a search loads its copies.

Ring and clear
~~~~~~~~~~~~~~

The head is the oldest allocated slot and advances by one slot a cycle over
slots whose valid bit is clear. A ring whose span reaches 256 takes no more
inserts, and one header that is never matched pins the head, so that the ring
fills 255 allocations later. After ``rst_n`` and after a flush the slice
writes zeros to the 64 rows of all four bitmap macros at once (64 cycles),
clears the valid bitmap and sets head and tail to 0. Its credits stay at 0
until the clear is done. The pool is not cleared, since the valid bitmap
governs it.

Hashes
~~~~~~

H8, H2, H6S and H6T are defined bit for bit in the interface document, section
Header and hashes. H6S and H6T both include the context, so that one busy
source rank or tag does not land in the same row for every communicator.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

=====================================================  ================
Quantity                                               Value
=====================================================  ================
bitmap macros, 4 x 33.25 x 46.8 um                     6,224.4 um2
pool macros, 2 x 16.72 x 84.0 um                       2,809.0 um2
macro area                                             9,033.4 um2
standard-cell area at 256 slots, with scan flops       4,045.7 um2
core area at 46%, 9,033.4 + 4,045.7 / 0.46             17,828.4 um2
core at 1.4:1, on the 0.54 um grid                     157.95 x 112.86 um
starting utilization                                   46.0%
die, with a 1.08 um margin on each side                160.11 x 115.02 um
aspect ratio                                           1.40
=====================================================  ================

Starting utilization is the standard-cell area of the synthesized netlist with
scan flops, divided by the core area less the macro footprints. The flow
(``flow/umq_slice/outline.tcl``) computes the outline from the netlist in
exactly this way, and the figures above are those of its floorplan run at 256
slots. Synthesis alone gives 3,366 um2 of standard cells, and the scan flops add
the rest. The outline is a little larger than the 152 um by 108 um first
estimated from 3,400 um2 without scan. The six macros alone would fit in
139.9 um by 104.4 um, so the logic and not the macros sets the outline. The
1.08 um margin between die and core keeps the south pins and the M5 and M6
straps off the core rows.

Coordinates are in um from the south-west corner of the die, as placed in the
routed slice.

=========  ===========  ================  ================  ==========
Macro      Orientation  x                 y                 Pins face
=========  ===========  ================  ================  ==========
``src0``   MY           1.08 to 34.33     66.58 to 113.38   east
``tag0``   R180         1.08 to 34.33     19.75 to 66.55    east
``pool0``  R0           62.91 to 79.63    29.38 to 113.38   west
``pool1``  MY           79.65 to 96.37    29.38 to 113.38   east
``src1``   R0           124.96 to 158.21  66.58 to 113.38   west
``tag1``   MX           124.96 to 158.21  19.75 to 66.55    west
=========  ===========  ================  ================  ==========

All macros are upright (R0, MX, MY or R180), because a FinFET array cannot be
turned by 90 degrees. They are flush with the north edge, and the two pools
abut back to back in the middle. The logic of each half fills the 28.6 um
column between its bitmap stack and its pool. The tag macros are flipped so
that their read-data pins (the lowest 12.3 um of the macro when upright) sit
next to those of the source macro above. The read bands of each half thus meet
between y = 48.9 and 73.5 um, where the held copies and the AND are placed,
instead of the row nets of each half crossing the tag macro's write-data band.
A band along the south edge, 14.4 um high under the bitmap stacks and 24.0 um
under the pools, holds the queues, the input registers, ring control, the
combine step and the response register. Every macro has a 1 um placement halo
on the sides that face standard cells.

All 432 pins are on the south edge on M5, at 0.192 um (four tracks) apart
within a group.

=======================================================  =====  =========================
Group                                                    Pins   Position
=======================================================  =====  =========================
``ins_valid``, ``ins_header``                            129    west end (about 25 um)
``core_clk``, ``rst_n``, ``cfg_``, ``stat_``, scan       64     middle, clock at x = 76.0
``srch_``, ``resp_``                                     239    east end (about 46 um)
=======================================================  =====  =========================

The slice routes on M1 to M6, and M7 stays free for the top.

Top outline
~~~~~~~~~~~

The top holds two slices on each side of a horizontal spine. Slices 0 and 1
sit north of the spine in R0 and slices 2 and 3 south of it in MX, so that
every slice's pin edge faces the spine. Slices 0 and 2 are on the west side.

SRAMs are placed only in R0, MX, MY or R180, because a FinFET array cannot be
turned by 90 degrees. The spine is therefore as high as an upright
``fakeram_256x64`` (42.0 um) with a 2.16 um keep-out above and below it. Two
slices and one channel set the width that the slices need, and the die is
widened from there to keep 4:3, which leaves a column at each end. The flow
(``flow/umq_top/outline.tcl``) computes the outline from the slice's LEF in
exactly this way, and the figures below are those of its floorplan run with
the placed slice (159.30 um by 114.48 um).

========================================================  ================
Quantity                                                  Value
========================================================  ================
spine, 42.0 + 2 x 2.16 on the 0.54 um grid                46.44 um
core height, 2 x 114.48 + 46.44 on the grid               275.94 um
die height, with a 2.16 um margin on each side            280.26 um
die width at 4:3, 280.26 x 4 / 3 on the grid              373.68 um
core width                                                369.36 um
aspect ratio (4:3 is 1.333)                               1.333
slices and channel, 2 x 159.30 + 11.88                    330.48 um
end columns at west and east, (369.36 - 330.48) / 2       19.44 um each
die area                                                  104,727.6 um2
core area                                                 101,921.2 um2
slice area, 4 x 159.30 x 114.48                           72,946.7 um2
context macros, 2 x 16.72 x 42.0                          1,404.5 um2
area left for the top's cells                             27,570.0 um2
top standard-cell area after placement                    1,477.9 um2
top utilization after placement                           5.4%
========================================================  ================

The core height comes out one 0.54 um step above the 275.40 um sum, because
the flow rounds the sum up on the grid. The outline is set by the four slices
and the upright context macros, not by the top's own logic, which leaves
ample room for repeaters along the spine.

==============  ===========  =================  =================
Instance        Orientation  x                  y
==============  ===========  =================  =================
``u_slice0``    R0           21.60 to 180.90    163.08 to 277.56
``u_slice1``    R0           192.78 to 352.08   163.08 to 277.56
``u_slice2``    MX           21.60 to 180.90    2.16 to 116.64
``u_slice3``    MX           192.78 to 352.08   2.16 to 116.64
copy A          MY           2.16 to 18.88      118.86 to 160.86
copy B          R0           354.80 to 371.52   118.86 to 160.86
==============  ===========  =================  =================

Copy A faces the insert logic at the west end of the spine, and copy B faces
the search logic and the merge at the east end. The spine between them carries
the buses to and from the far slices. About 600 nets cross the middle of the
spine (the insert header to slices 1 and 3, the search fields to slices 0 and
2, the responses of slices 0 and 2, and the ``stat_`` buses), against about
1,900 horizontal tracks on M4 (1,083) and M6 (812). The AHB slave, the
registers and the counters sit in the centre of the spine above the channel
between slices 2 and 3.

The margins are:

* the channel between the slices on each side is 11.88 um, 0.12 um inside the
  12 um limit, and carries about 115 nets on M3 and M5 (over 500 tracks),
* each context macro has 2.16 um of spine above and below it,
* the aspect ratio is within 0.1% of 4:3,
* the port registers sit within the 19.44 um end columns, next to their pins,
  because the search and response links leave 1.111 - 0.720 - 0.035 =
  0.356 ns inside the top on each side.

==========  ======================================================  =====  ==============================================
Edge        Pins                                                    Count  Layers and place
==========  ======================================================  =====  ==============================================
west        ``ins_``                                                130    M4 and M6, centred on the spine
east        ``srch_``, ``resp_``                                    240    M4 and M6, centred on the spine
south       ``ahb_``, clocks, resets, ``scan_en``, ``test_mode``,   113    M5 within the channel between slices 2 and 3,
            ``scan_in``, ``scan_out``                                      M7 beside it over the slices
==========  ======================================================  =====  ==============================================

The top routes signals on M1 to M7 and uses M8 and M9 for its supply grid.

Clocks
------

``core_clk`` enters on the south edge at x = 178.5 um, the middle of the
channel between slices 2 and 3. The trunk runs 134.0 um up the channel to the
centre of the spine, then 81.5 um west and east to x = 97.0 and 260.0 um, and
then 26.0 um north and south to the clock pins in the middle of the four slice
pin edges. Every branch is 241.5 um long. The top's own ``core_clk`` registers
and the two context macros are clocked from the same tree, balanced so that
their latency equals the latency to a slice clock pin plus the slice's
insertion delay, as the slice timing views give it. The port budgets below
assume that balance. Inside a slice the SRAM clock pins hang on the register
tree.

``fab_clk`` enters on the south edge beside ``core_clk`` and drives a small
tree in the centre of the spine, which holds only the AHB slave and the
``fab_clk`` side of the crossing.

Clock gates are instances of ``umq_clock_gate``, whose ``test_enable`` is
driven by ``scan_en`` so that every gate is open during shift.

Resets and synchronizers
------------------------

Every functional flop uses a synchronous reset, because no ASAP7 scan flop
has an asynchronous one. ``core_rst_n`` and ``fab_rst_n`` each pass through a
``umq_reset_sync`` on their own clock (two flops, asserted asynchronously,
released synchronously) in the centre of the spine. A reset of each domain
thus ends, for the block, at the second rising edge of its clock after the
reset input rises. The port handshakes of a domain are gated by its
synchronizer output directly, not by the reset tree, so that a reset stops
transfers at once and every port still counts as in reset during the
synchronizer delay. In test mode the reset inputs drive the logic directly,
bypassing the synchronizers, so that the tester controls reset without their
delay.

The synchronized ``core_clk`` reset reaches each slice's ``rst_n`` through one
register in the spine next to that slice's clock pin, and the slice registers
``rst_n`` again at its pin, so a slice leaves reset two cycles after the top.
Both registers are one-stage ``umq_reset_sync`` instances, cleared
asynchronously by the reset they pass on and kept out of the scan chains like
the synchronizers. A reset therefore reaches every slice at once, and a pulse
with no clock edge inside it resets the slices at the same edges as the top.
After a core reset the table clear (256 cycles) starts at the edge after the
top leaves reset and the slice clears (64 cycles) two cycles later. The ready
outputs are loaded high at the first edge after the table clear, the 259th
edge after ``core_rst_n`` rises.

The only crossing is the AHB access handshake. The request is synchronized
into ``core_clk`` and the acknowledge into ``fab_clk``, each by a ``umq_sync``
(two flops, no reset). The held address, write flag and write data, and the
held read data and error flag, have no reset. A fab reset alone leaves a
raised request up until its acknowledge returns, because the core side may
already be performing it. ``core_rst_n`` also passes through a third
``umq_reset_sync`` on ``fab_clk``, so that a reset of both domains clears the
request. Their paths into the other
domain carry a maximum delay of one ``core_clk`` period (1.111 ns) on the data
path only, in place of a false path, because they are sampled at least two
cycles after the synchronized handshake that announces them. The links, the
``stat_`` buses and ``cfg_ctrl`` are all on ``core_clk``.

Scan
----

Flops are swapped to ASAP7 scan flops (``SDFHx*``) after the floorplan and
stitched by location after global placement. These cells have only an inverting
output. Every chain therefore inverts once per flop, and the scan shift
simulation takes each chain's parity from the stitched netlist.

=========  ==========================================================  ============
Top chain  Flops                                                       Clock
=========  ==========================================================  ============
0 to 3     chain c of ``u_slice0``, ``u_slice1``, ``u_slice2`` and     ``core_clk``
           ``u_slice3``, in that order
4, 5       the top's own ``core_clk`` flops                            ``core_clk``
6          the top's ``fab_clk`` flops                                 ``fab_clk``
=========  ==========================================================  ============

Each slice has four chains of equal length. No chain crosses clock domains,
and synchronizer and reset-synchronizer flops stay out of the chains. The
scan wires between slices cross the spine between balanced clock pins, and
their hold in shift mode is fixed with buffers, not lockup latches.

Power grid
----------

The slice grid has M1 and M2 rails on the cell rows and M5 and M6 straps at
the pitches of the kit's block grid (2.16 um and 4.32 um). The macros' M4
supply pins connect to the M5 straps that cross them. The supply pins of the
slice are its M6 straps.

The top uses the same lower grid for its own cells, adds M7 straps over the
whole die, which land on the slices' M6 supply pins, and M8 and M9 straps
above. The top is fed only at bump sites, modelled as pad footprints on M9.
Each rail has 35 pads on a 50 um grid. Pad columns are 25 um apart from
x = 16.0 um and alternate between VDD and VSS, and pad rows are at y = 34, 84,
134, 184 and 234 um. Each rail thus has a 50 um pitch in both directions.
An M9 strap runs under every pad column. The sign-off configuration lists
these footprints as the power sources.

=====================================================  ========
Item                                                   Value
=====================================================  ========
static IR drop share inside a slice                    1%
static IR drop share at the top                        2%
macro power per slice, 4 x 3 mW + 2 x 5 mW             22 mW
macro power at the top, 2 x 3 mW                       6 mW
macro power in all, 4 x 22 + 6                         94 mW
=====================================================  ========

The logic power comes from the activity of the workload run.

Slice port budgets
------------------

The slice is timed on its own with an input delay of 0.650 ns on its inputs
and an output delay of 0.600 ns on its outputs, of the 1.111 ns period. The
response handshake is the exception, with 0.800 ns on ``resp_valid`` and
0.550 ns on ``resp_ready``, because it crosses the slice edge twice in one
cycle. Each figure is derived below from the top's logic and wire on the path
that reaches the pin. The farthest slice pins are about 200 um of spine from
the logic that drives or takes them, and such a wire with its repeaters costs
about 0.110 ns at SS.

The latest slice input is the steered valid of a search or insert. It starts
at the table macro's clock at edge 1 and ends at a slice pin register at
edge 2.

==========================================================  ========
Step (edge 1 to the slice pin)                              ns
==========================================================  ========
table copy clock to output, 0.218 + 10%                     0.240
three-way compare, 16-bit equality and valid per way        0.150
lowest-way select, miss steering and slice decode           0.100
spine wire and repeaters to the farthest slice pin          0.110
margin for residual skew between top and slice clocks       0.050
input delay at the slice pin                                0.650
==========================================================  ========

The slice keeps 1.111 - 0.650 - 0.035 = 0.426 ns from the pin to its first
register. The header and the search fields leave the lookup registers at edge
1 and arrive well before the valid.

The latest slice outputs are the response fields, from the slice response
register at edge 8 to the ``resp_`` port register at edge 9. The grant that
selects among them depends only on the ``resp_valid`` bits and has settled by
the time the fields arrive.

==========================================================  ========
Step (slice pin to the top register)                        ns
==========================================================  ========
spine wire and repeaters from the farthest slice pin        0.110
five-way select of 147 response bits                        0.140
skid buffer entry select and setup                          0.120
margin for residual skew and repeater placement             0.230
output delay at the slice pin                               0.600
==========================================================  ========

The slice keeps 1.111 - 0.600 - 0.035 = 0.476 ns from its clock to the pin,
far more than an output driven from a flop needs, so the rest is left to the
top as margin. The ``stat_`` outputs feed a 4-bit credit compare per slice and
the 32-bit counters, which fit in the same 0.600 ns.

In the response handshake ``resp_valid`` leaves the slice's response register,
the top's round-robin merge turns the four valid bits into a grant, and the
grant returns as ``resp_ready``, which decides in the same cycle whether the
slice pops its response. The two budgets split this one cycle, 1.111 - 0.035 =
1.076 ns, between the slice, the top and the slice again. The response pins of
slices 0 and 2 are about 190 um from the merge (163 um along the spine from
the east end of their pin edge to the east end column, and 26 um to the middle
of the spine).

==========================================================  ========
Step (edge 8, slice and top)                                ns
==========================================================  ========
slice clock to ``resp_valid`` pin, 1.111 - 0.035 - 0.800    0.276
wire from the pin of slice 0 or 2 to the merge, 190 um      0.105
round-robin grant and skid gating, three gates at SS        0.060
wire from the merge back to the ``resp_ready`` pin          0.105
arrival at the ``resp_ready`` pin (0.546, input delay)      0.550
slice pin to its registers, 1.111 - 0.035 - 0.550           0.526
==========================================================  ========

``resp_valid`` is driven straight from its flop through one buffer, about
0.080 ns, so the slice uses little of its 0.276 ns. ``resp_ready`` drives the
response register's clock gate, ``resp_valid`` and the match and miss pulses
inside the slice, for which 0.526 ns is ample. Because the loop crosses both
levels, it is checked in the top's timing with the slice's timing view and in
the flat timing of the hierarchy, not by the budgets alone.

Vt plan
-------

Synthesis maps to LVT cells. Timing repair may swap cells to SLVT where LVT
cannot close a path, and the share of SLVT cells is kept at 25% of the cell
count or less at each level. The project's target script counts it.

RTL freeze
----------

The RTL is frozen at commit e339291. A later change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, and is recorded in
``runs/``. The outline of each level was derived from the frozen RTL at the 46%
starting utilization of the slice, by the derivation of the Floorplan section,
and is now held as the figures below, so that a later netlist keeps it. The
slice figures are those of the floorplan step of run c01 on the frozen RTL
(3,870.0 um2 of standard cells with scan flops, 46.0%): a core of 2,897 sites
by 413 rows with a 1.08 um margin. The top's figures are its outline rule
applied to that slice, with a 2.16 um margin.

=========  ======================  ======================  ===========  ===========
Level      Die                     Core                    Die area     Core area
=========  ======================  ======================  ===========  ===========
umq_slice  158.598 x 113.67 um     156.438 x 111.51 um     18,027.8     17,444.4
umq_top    370.98 x 278.10 um      366.66 x 273.78 um      103,169.5    100,384.2
=========  ======================  ======================  ===========  ===========

Areas are in um2. The top keeps a 46.44 um spine and 11.88 um channels, its
end columns become 19.12 um, and its aspect ratio is 1.334. The slice's
outline step (``flow/umq_slice/outline.tcl``) sets these figures and prints
the utilization of the netlist it is given; the top's
(``flow/umq_top/outline.tcl``) stops with an error when the slice's LEF would
give another core. An earlier synthesis of the frozen RTL gave 3,853.5 um2
and a slice die 158.27 um wide, which this table gave before the outline was
held. The routed databases of the first full pass were built from the RTL
before the last change to the insert queue's pool write port, with a slice of
159.30 x 114.48 um and a top of 373.68 x 280.26 um, so both levels were
rebuilt at the frozen outline.

ECO preparation
---------------

Two changes arrive after netlist freeze as ECOs on the routed base database,
each with at most 300 added or moved cells per slice and 100 at the top. The
base flow writes the routed database that each ECO script starts from. The base
holds no spare cells: no spare group is placed at either level, and no
placement blockage is kept for one. Each ECO places its new cells in the
whitespace of the placed rows next to their fan-in, with every base cell
locked, and routes them on any signal layer from M2 to M6 around the base's
wires. New flops join existing clock leaves and scan chains. The slice's core
is 79% used after the ECOs (run r02), so the whitespace near the arbiter and
the search queue holds the 74 to 106 cells that a slice ECO adds.

Each ECO is a patch to the frozen RTL, ``eco/eco_a.patch`` and
``eco/eco_b.patch``. Either applies alone, and ECO B also applies on top of
ECO A. ``make eco-a``, ``make eco-b`` and ``make eco-ab`` apply them to copies
of ``rtl/`` and ``tb/`` under ``build/eco/``, and fail when a patch does not
apply exactly. ``make eco-sim-a`` runs the top bench on the ECO A copy and
``make eco-slice-sim-a`` the slice bench, and likewise for ``b`` and ``ab``.
What each revision does at the ports and registers is specified in the
interface document, section ECO revisions.

ECO A
~~~~~

===================  =============================================  =====
Block                Change                                         Flops
===================  =============================================  =====
bitmap port arbiter  removals ranked first, then searches and the   1
                     update engines in the order that the insert
                     priority flop selects
search control       a search refused at the compare asks again in  1
                     the resolve cycle that follows
===================  =============================================  =====

The insert priority flop is loaded from a count of the staging entries whose
bitmap update is still pending, which the insert queue forms from its staging
and pending flags (``update_backlog``, at most four of eight flags set). The
count of entries in use, which the queue already drives to the credit report,
would save that count, but it also counts the insert at the pins and the
entries that only wait to retire. On the workload run it set the flop often
enough under the rated load to raise the longest first-candidate latency to
23 cycles, against 13 with the pending count.

The base arbiter ranks searches above removals, but the two never ask for a
port in the same cycle there. A search asks while its slice is idle or while
the search in progress is at its compare, and a write-back comes in the cycle
after the decision. ECO A ranks removals first in both states, because the
repeated request below can meet a write-back, which has exactly one edge at
which it can happen. The read, modify and write of a wildcard side runs in an
update engine and takes the engine's rank.

In the base controller the next search's request in the compare cycle sets
``next_loading`` when granted. Without the grant the controller goes from the
resolve cycle to idle and asks again only from there, so a refusal cost two
cycles. With ECO A an update engine can refuse that request, and the review of
the ECO plan raised the extra cycle for the rated load. The patch adds the
flop ``refused`` and lets the search ask in the resolve cycle that follows,
going to its load step when granted, so each refusal costs one cycle. A
search that reads a side written back in that cycle is refused there again,
which is one more cycle for one more refusal.

Under the rated load a slice can hold three or four insert entries (see
Credits), and three of them can wait for their updates, so the flop can set
there as well. Whether the 13-cycle bound then holds in ECO A is left to the
slice pipeline model and the ECO A bench run.

The worst case for the backpressure assessment is a burst of inserts to one
slice at the link rate, which the credits throttle to the rate at which the
slice's update engines drain its queue. Each insert takes its half's source and
tag ports for a read and, two cycles later, a write, and the engine takes the
next insert in the cycle after the write, so each half completes one insert
every three cycles. The staging entries stay full and the flop stays set. When
the two engines run out of phase, as they do when consecutive inserts arrive in
consecutive cycles, a new search of the slice gets no cycle in which the ports
of both halves are free. No removal frees a slot meanwhile, so the burst ends
at the latest when the ring is full, after 256 allocations, 128 in each half.

=====================================================  ==============
Quantity                                               Value
=====================================================  ==============
engine cycles per insert (read, register, write)       3
inserts per half until the ring is full, 256 / 2       128
longest wait of a search, 128 x 3                      384 cycles
=====================================================  ==============

When the burst ends before the ring fills, the wait ends once one staging
entry or none still waits for its update, at most about 11 cycles after the
last insert reaches the slice (seven of the eight queue entries at two per
three cycles). In the base revision the same burst costs a search nothing,
because searches rank first.

ECO B
~~~~~

==================  ===================================================  ===========
Block               Change                                               Flops
==================  ===================================================  ===========
control registers   ``CTRL[2]``, read back with the other ``CTRL`` bits  1
``cfg_ctrl`` stage  bit 2 of each slice's ``core_clk`` register, tied    4
                    low at the slice in the base design
slice pins          pin register of ``cfg_ctrl[2]``                      1 per slice
search queue        the bit in each of the eight entries, written        8 per slice
                    with the entry
search control      the bit of the search in progress, loaded with       1 per slice
                    its held rows
full compare        one term, the captured bit and ``srch_any_tag``      none
                    against tag bit 31 of the compared header
==================  ===================================================  ===========

The top adds five flops and each slice ten, placed in the whitespace next to
their fan-in. The term joins the tag compare in the
cycle of the full compare, so an excluded header is rejected, marked in the
rejected mask and passed over like any other candidate that does not match,
and no other stage changes. A write takes effect through the existing
``CTRL`` write path, so its timing follows from the register stages and the
clock crossing, as the interface document gives it.

In the patch, each search queue entry's exclude bit is a register of its own
beside the entry's other registers (``slot[e].stored_exclude``), not a field of
the entry's packed word. With the bit inside the word every register of the
entry took a new bit number, and the comparison of the patched synthesis with
run c03's slice matched 712 registers under other names and found 94 new cells
and 76 left without loads; with the register of its own it finds 85 and 69.

ECO stages and sign-off
~~~~~~~~~~~~~~~~~~~~~~~

``make eco-slice-a``, ``eco-slice-ab`` (ECO B on ECO A's database) and
``eco-top-b`` run ``flow/lib/eco_apply.tcl`` on the routed database before them.
``scripts/eco_diff.py`` compares the resynthesis of the patched RTL with the
base netlist and writes the edits: the changed registers' fan-in cones as new
cells, and the base gates left without loads, which the stage removes. Nets
are matched by their simulated function; a quarter of the patterns gives every
register, port and macro output one shared value, so that a net behind a wide
compare is not taken for a simpler net (run e03). Base nets whose function
stays but whose cone would carry new logic that the patched design no longer
has there can be named for the patched design's own shallowest logic of that
function (``--rebuild``); ECO A names the roots of the removal selects of the
bitmap write data, which would otherwise stay behind its new search grant.

The stage places each new cell at the mean of its placed neighbours and
legalizes the new cells alone, with every other cell locked; new flops join the
nearest leaf of their clock and the nearest scan chain. A new cell whose M2
shapes come within 0.08 um of a clock net's M2 wire, or whose M1 signal pins
lie under one, is legalized again with its site blocked, up to four times,
because the router cannot reach such a pin once the clock wires are held (runs
r04, p03 and p04). On placement estimates
it repairs setup by sizing and threshold voltage swaps only, and hold within
0.2% of the cells when a path through a changed net misses it. A resize of a
clock tree cell or of a base flop is undone, so that no clock pin moves. It
then counts what it added, moved, resized and removed, and stops when the
cells added and moved exceed the budget.

Only the nets whose pins changed lose their wires. One global route gives them
guides, and every other net keeps its wires and has no guides, so the router
does not move it. Each router call runs in an OpenROAD session of its own
(``flow/lib/eco_route.tcl``), with the clock tree's double-spacing rule taken
off for the call and the ruled wires put back unchanged after it. The first
call is cut at 12 passes; the signal nets in its remaining markers, kept ones
included, then lose their wires and are routed again in up to four calls of 16
passes, and a call that ends with more markers than the best database so far
is dropped and tried again with another router seed. A clock
leaf that takes a new flop keeps its wires: the flop's clock pin is routed to
the nearest base sink of the leaf, as a net of its own and with every leaf's
wires in the router's view, and the new wires are appended to the leaf's. Run e06 gives the causes that this order answers. The routed database
then goes through the base flow's routed repair (threshold voltage swaps made
in the routed DEF) and final stage. ``make eco-check-*`` proves the stage's
netlist equal to the patched resynthesis, and shows that the unchanged base
netlist fails that proof. ``make clock-wires-*`` compares every clock net of
the base with the ECO database shape by shape.

The sign-off counts as rerouted every net whose wires differ from the base's,
new and removed nets included. Each ECO configuration's goal on that figure
is twice the nets whose pins its ECOs change, which leaves as many again for
the nets that the router takes up around the new cells:

==========================  ===================  ======================
Configuration               Nets with changed    Goal on
                            pins                 ``nets_rerouted``
==========================  ===================  ======================
``umq_slice_eco`` (A, B)    133 + 260            at most 786
``umq_top_eco`` (B)         105                  at most 210
==========================  ===================  ======================

ECO A changes 131 signal nets and 2 clock leaves of the slice, ECO B 250 and
10 (counted alone on the base), and ECO B at the top 103 and 2.

The shipped revision is the base with ECO A and then ECO B, signed off by
``signoff/umq_slice_eco.toml`` and ``signoff/umq_top_eco.toml`` (``make
signoff-eco``). Both include the locked limits, read the RTL and bench with
both patches applied (``make eco-designs`` writes their design descriptions
from the base's), take the resynthesis as ``files.synth``, and freeze the
ports, the clock tree, the place of every base cell, the pins and the outline
against the base's routed database. ``scripts/eco_frozen.py`` writes the
exceptions from the two routed netlists: the base gates that the ECOs removed
and the flops that they added to the clock tree, and from the two routed DEFs
the logic cells that an ECO resized and the legalizer moved. A removed or moved
flop, clock gate or clock tree cell is not excepted, so the check fails on it. The top's ECO and
its sign-off read the views of the ECO slice (``make eco-slice-views``).

Each ECO alone is proved equivalent to the base RTL with its patch applied
(``make eco-check-slice-a``, ``eco-check-slice-b``, ``eco-check-top-b``), and the
shipped revision by ``make eco-check-slice-ab`` and its sign-off's ``equiv``.
