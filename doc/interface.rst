Interface
=========

``umq_top`` keeps the MPI message headers that reach the NIC before their
receive is posted, and answers searches for the oldest matching header,
including searches with ANY_SOURCE and ANY_TAG. Four identical match slices
(``u_slice0`` to ``u_slice3``, module ``umq_slice``) each hold the headers of
the contexts steered to them in a ring of 256 slots. The top looks up the
context of every insert and search in a context table, steers the transfer to
one slice, merges the response streams and carries an AHB-Lite register slave
on ``fab_clk``. This document gives what is seen at the ports and registers of
``umq_top``, and of ``umq_slice`` as a hardened block. The figures in it are
properties of the design, and none of them is a measured result.

Cycles are counted in rising edges of ``core_clk``. Edge 0 is the edge at which
a transfer is accepted, that is, the edge at which its valid and ready are both
high.

Ports of umq_top
----------------

===================  =====  =====  ==========================================================
Port                 Dir    Width  Function
===================  =====  =====  ==========================================================
``core_clk``         in     1      Link and register clock, 900 MHz (1.111 ns)
``core_rst_n``       in     1      Reset of the ``core_clk`` domain, active low, asserted asynchronously
``fab_clk``          in     1      AHB-Lite clock, 450 MHz (2.222 ns), asynchronous to ``core_clk``
``fab_rst_n``        in     1      Reset of the ``fab_clk`` domain, active low, asserted asynchronously
``ins_valid``        in     1      Insert offered
``ins_ready``        out    1      Insert can be accepted (from a flop)
``ins_header``       in     128    Header to store
``srch_valid``       in     1      Search offered
``srch_ready``       out    1      Search can be accepted (from a flop)
``srch_context``     in     16     Context ID of the receive
``srch_source``      in     24     Source rank, ignored when ``srch_any_source`` is high
``srch_tag``         in     32     Tag, ignored when ``srch_any_tag`` is high
``srch_any_source``  in     1      ANY_SOURCE receive
``srch_any_tag``     in     1      ANY_TAG receive
``srch_id``          in     16     Search identifier, returned on ``resp_id``
``resp_valid``       out    1      Response offered (from a flop)
``resp_ready``       in     1      Response can be taken
``resp_id``          out    16     ``srch_id`` of the search answered
``resp_status``      out    2      0 match, 1 no match, 2 unknown context (3 is never sent)
``resp_header``      out    128    Matched header, all zeros unless the status is 0
``ahb_hsel``         in     1      AHB-Lite slave select
``ahb_haddr``        in     12     Byte address
``ahb_htrans``       in     2      Transfer type
``ahb_hwrite``       in     1      Write
``ahb_hsize``        in     3      Size, must be 3'b010
``ahb_hburst``       in     3      Ignored
``ahb_hprot``        in     4      Ignored
``ahb_hwdata``       in     32     Write data
``ahb_hready``       in     1      Previous data phase ended
``ahb_hreadyout``    out    1      This slave's data phase may end
``ahb_hresp``        out    1      ERROR response
``ahb_hrdata``       out    32     Read data
``scan_en``          in     1      Scan shift enable
``test_mode``        in     1      Test mode, held at 1 in shift mode
``scan_in``          in     7      Scan chain inputs
``scan_out``         out    7      Scan chain outputs
===================  =====  =====  ==========================================================

Every ``ahb_`` port is on ``fab_clk``. The ``ins_``, ``srch_`` and ``resp_``
ports are on ``core_clk``.

The block has two modes. In the functional mode ``scan_en`` and ``test_mode``
are low. In shift mode both clocks run at 100 MHz and ``scan_en`` and
``test_mode`` are held at 1. Chains 0 to 3 each run through the chain of the
same number in ``u_slice0``, ``u_slice1``, ``u_slice2`` and ``u_slice3`` in
that order. Chains 4 and 5 hold the top's own ``core_clk`` flops and chain 6
its ``fab_clk`` flops. The scan flops shift through their inverting output, so
a chain delivers its input inverted when it has an odd number of flops, and a
pattern is checked against the parity of the stitched chain.

Links
-----

A transfer takes place at a rising edge of ``core_clk`` at which valid and
ready are both high. Every ``ins_``, ``srch_`` and ``resp_`` port is registered
at the pin, and ``ins_ready``, ``srch_ready`` and ``resp_valid`` come from
flops. No output depends on an input in the same cycle. ``ins_ready`` and
``srch_ready`` may fall in any cycle, and a sender may drop valid or change its
data before a transfer. Once ``resp_valid`` is high, it stays high and
``resp_id``, ``resp_status`` and ``resp_header`` stay stable until the
response is taken. The one exception is a core reset, which drops
``resp_valid`` as soon as ``core_rst_n`` is asserted.

Credits
~~~~~~~

The slice that a transfer goes to is known only after the table lookup, so
acceptance is credit based. Every slice reports the number of free entries in
its insert queue (eight entries, limited by the free slots of its ring) and in
its search queue (eight entries). ``ins_ready`` comes from a flop that is loaded
at every edge. It is loaded with 1 only if, for every slice, the free count as
reported in the cycle before is at least one more than the number of inserts
charged to that slice and not yet reflected in that report. Every cycle in
which ``ins_ready`` was high counts as an accepted insert. An insert is charged
to every slice until it reaches its slice at edge 2, and then to that slice
alone until the slice reflects it in its report at edge 3. Up to four inserts
are therefore unreflected, and a slice needs five free entries to keep
``ins_ready`` high at the full link rate. ``srch_ready`` follows the same rule
against every slice's search queue, and also against the four-entry
unknown-response queue of the top, whose count is seen without delay. As a
result every accepted insert reaches its slice at edge 2, and every accepted
search is in its slice's search queue, or in the unknown-response queue, at
edge 2.

Because a transfer is charged to every slice until its slice is known, one
slice that takes no work stops its link for all four slices. ``ins_ready`` is
held low while any of the following holds:

* core logic is in reset, or the context table is being cleared after reset,
* a slice is clearing its bitmaps after reset or a flush, is flushing, or has
  ``SLICE_CTRL.FLUSH`` or ``SLICE_CTRL.STOP_INSERTS`` set,
* the ring of a slice is full (a span of 256),
* the core side performs a table read or a ``TABLE_HI`` write (one cycle, and
  a ``TABLE_LO`` write takes none).

It is also low whenever some slice reports fewer free entries than the
unreflected inserts plus one, which can happen once a slice's insert queue
holds more than three entries or its ring has fewer than five free slots. Ready
returns within four cycles after the last cause ends in the core domain.

``srch_ready`` is held low under the same causes except ``STOP_INSERTS`` and
the full ring. It is also low whenever a slice's search queue, or the
unknown-response queue, has fewer free entries than the unreflected searches
plus one. A search queue fills behind a long candidate walk or while
``resp_ready`` is low. The unknown-response queue has exactly the four entries
that the rule can need, so ``srch_ready`` can fall after any unknown-context
search until its response has entered the merge.

Header and hashes
-----------------

=============  ==========  ==================================
Field          Bits        Use
=============  ==========  ==================================
source rank    [127:104]   Compared unless ANY_SOURCE
tag            [103:72]    Compared unless ANY_TAG
context        [71:56]     Always compared, selects the slice
length         [55:24]     Stored and returned, not compared
buffer handle  [23:0]      Stored and returned, not compared
=============  ==========  ==================================

Four hashes are used. ``^`` is bitwise XOR, ``c`` is a 16-bit context,
``s`` a 24-bit source rank and ``t`` a 32-bit tag.

==========  ==========================================================
Hash        Definition
==========  ==========================================================
H8(c)       ``c[15:8] ^ c[7:0]``, the table set
H2(c)       ``H8[1:0] ^ H8[3:2] ^ H8[5:4] ^ H8[7:6]``, the slice of a context that misses the table
H6S(c, s)   XOR of the seven 6-bit groups ``v[6k+5:6k]``, k = 0 to 6, of the 42-bit value ``v = {2'b00, c, s}``, the source bitmap row
H6T(c, t)   XOR of the eight 6-bit groups ``w[6k+5:6k]``, k = 0 to 7, of the 48-bit value ``w = {c, t}``, the tag bitmap row
==========  ==========================================================

A present header that does not match a search, but whose rows are the rows
that the search reads (H6S, H6T, or the one of them that a wildcard search
reads), becomes a rejected candidate. This costs latency only, never changes
the result, and is how the hashes can be checked from the ports. Reference
values:

=======  ========  ==========  ====  ===  ====  ====
context  source    tag         H8    H2   H6S   H6T
=======  ========  ==========  ====  ===  ====  ====
0x1234   0x00ABCD  0xDEADBEEF  0x26  1    0x15  0x0E
0x0001   0x000000  0x00000000  0x01  1    0x01  0x04
0xFFFF   0xFFFFFF  0xFFFFFFFF  0x00  0    0x0F  0x00
=======  ========  ==========  ====  ===  ====  ====

Context table and steering
--------------------------

The context table has 256 sets of 64 bits, and set H8(context) is read for
every insert and every search. A set holds three ways, w = 0, 1 and 2, in bits
``[19w+18:19w]``:

=====================  ============================================
Bits                   Field
=====================  ============================================
``19w+18``             valid
``19w+17:19w+16``      slice number
``19w+15:19w``         context
63:57                  stored and read back, ignored by the lookup
=====================  ============================================

A way hits when its valid bit is 1 and its context equals the transfer's
context. If several ways hit, the lowest way wins, and the transfer goes to the
slice that the way names. For example, context 0x1234 in slice 3 at way 1 of
set 0x26 is the word 0x0000_0038_91A0_0000 (``TABLE_LO`` 0x91A00000,
``TABLE_HI`` 0x00000038).

A transfer that hits no way is handled according to ``CTRL.MISS_STRICT``:

* 0 (the reset value): it goes to slice H2(context), like any other transfer.
  The table therefore acts as an override of a fixed steering, and every
  context is served after reset without any table entry.
* 1: a missing insert is dropped, counted in ``DROP_COUNT`` and flagged in
  ``ERROR[0]``. A missing search is answered with status 2 through the
  unknown-response queue, counted in ``UNKNOWN_COUNT`` and flagged in
  ``ERROR[1]``.

After a core reset both table copies are cleared to zero, and all ways are
invalid until software writes them.

Matching
--------

A header matches a search when its context equals ``srch_context``, its source
rank equals ``srch_source`` unless ``srch_any_source`` is high, and its tag
equals ``srch_tag`` unless ``srch_any_tag`` is high. A header is present in its
slice from the edge at which its slot is allocated (edge 3 after its insert
was accepted) until a search matches it, a flush discards it or a core reset
clears it. Inserts and searches of one context go to one slice, and the rules
below are stated per slice.

* Every accepted search is answered exactly once, except across a core reset.
* Visibility. A search accepted 5 or more edges after an insert must find that
  header if the header matches and is still present. For a search accepted 0
  to 4 edges after the insert, whether it finds the header is free, and the
  reference model accepts both answers. The slice tries every staged header
  that the search's rows select, so in the sequence PM-1 of the Models
  document the search accepted three edges after the insert finds it.
* A search may also find a header that was staged after the search was
  accepted, while the search was still walking its candidates. It never finds
  a header whose insert was accepted at or after the edge at which its own
  response is loaded into the ``resp_`` port register.
* Oldest match. If a matching header that the search must see is present when
  the search decides, the response is a match. A match is always on the
  oldest matching header present when the search decides, whether or not the
  search must see it. Age is arrival order within the slice, which is the
  order in which the inserts were accepted.
* A header is matched at most once, and a matched header leaves the slice.
* Searches to one slice take effect in the order in which they were accepted.
  A later search sees the removals of every earlier one.

Responses
---------

Every response carries the ``srch_id`` of its search. Status 0 carries the
matched header exactly as it was inserted. Status 1 (no match) and status 2
(unknown context, only with ``MISS_STRICT`` set) carry an all-zero header.
Responses of one slice leave in the order in which their searches were
accepted. Responses of different slices, and unknown-context responses, leave
in any order relative to each other. Unknown-context responses leave in their
own acceptance order.

The merge takes one response a cycle into the ``resp_`` port register, which
is a two-entry skid buffer. The four slices are served round robin, and the
unknown-response queue is served only in a cycle in which no slice offers a
response.

Latency and throughput
----------------------

The latency of a search is the number of edges from its acceptance to the edge
at which its response is loaded into the ``resp_`` port register, after which
``resp_valid`` is high. With its slice idle and ``resp_ready`` high, a search
that decides at its first candidate (a match, or no candidate at all) has a
latency of exactly 9. Each rejected candidate that is followed by another
candidate adds 3. The compare that rejects the last candidate also decides no
match, so a no-match answer after c rejected candidates (c of 1 or more) has a
latency of exactly 9 + 3(c - 1), and a match after c rejected candidates one of
9 + 3c. An unknown-context response has a latency of 3 or more.

Under load, with ``resp_ready`` high, the latency is at most

   L = 9 + 4n + 3c + m + h

where n is the number of searches ahead of it in its slice (accepted earlier
and not yet decided when it reaches the slice), c is the number of rejected
candidates of those searches and of its own, m is the merge wait (0 to 3, the
largest when all four slices answer in the same cycle), and h is 1 when an AHB
table access held the search in the port register, else 0. Every cycle in
which ``resp_ready`` is low adds one cycle to every response then waiting.

A search that decides at its first candidate has a latency of 13 or less when
searches reach its slice at most one in any four cycles, every earlier search
of the slice also decided at its first candidate, and ``resp_ready`` is high.
The 13 cycles are 9, plus at most 3 of merge wait, plus at most 1 for an AHB
table access, since AHB accesses are far more than four cycles apart.

Each slice sustains one insert and one first-candidate match every four
cycles, and each link carries one transfer a cycle. The rated load is all four
slices each receiving one insert and one search every four cycles, with inserts
and searches arriving at the top every cycle in round robin over the slices,
every search matching at its first candidate, no AHB access to the table window
and ``resp_ready`` high. Under the rated load ``ins_ready`` and ``srch_ready``
stay high. The workload run of the testbench reports these figures:

========================  ============  =========================================================
Figure                    Goal          Definition
========================  ============  =========================================================
``slice_insert_cycles``   4.0 or less   Cycles per insert in each slice over the measured window
``slice_match_cycles``    4.0 or less   Cycles per first-candidate match in each slice
``match_latency_cycles``  13 or less    Largest latency of a first-candidate match
========================  ============  =========================================================

Registers
---------

All registers are 32 bits wide and sit in the ``core_clk`` domain. Bits not
listed read 0 and ignore writes. Offsets are values of ``ahb_haddr``, and s is
a slice number from 0 to 3.

===========  ====================  ======  =====  ===================================================
Offset       Register              Access  Reset  Fields
===========  ====================  ======  =====  ===================================================
0x000        ``CTRL``              RW      0      [0] ``MISS_STRICT``, [1] ``TABLE_COPY`` (table window reads copy A when 0, copy B when 1), [2] ``ANY_TAG_EXCLUDE`` in ECO B (section ECO revisions)
0x004        ``STATUS``            RO      0      [0] ``TABLE_READY`` (table clear done), [7:4] ``SLICE_READY`` (bit 4+s: slice s has cleared its bitmaps and is neither flushing nor flushed, 0 while ``FLUSH`` is 1), [11:8] ``SLICE_FLUSHED`` (bit 8+s: slice s is flushed and empty)
0x008        ``ERROR``             RW1C    0      Sticky. [0] an insert was dropped, [1] a search was put in the unknown-response queue, [7:4] bit 4+s: the ring of slice s is at a span of 256 (set in every cycle it is)
0x010 + 4s   ``SLICE_CTRL[s]``     RW      0      [0] ``FLUSH``, [1] ``STOP_INSERTS``
0x020 + 4s   ``SLICE_STATE[s]``    RO      0      [9:0] ``SPAN`` (tail minus head, 0 to 256), [25:16] ``OCCUPANCY`` (present headers, 0 to 256)
0x040        ``DROP_COUNT``        RO      0      Inserts dropped for an unknown context
0x044        ``UNKNOWN_COUNT``     RO      0      Searches put in the unknown-response queue
0x100 + 16s  ``INSERT_COUNT[s]``   RO      0      Inserts staged in slice s
0x104 + 16s  ``MATCH_COUNT[s]``    RO      0      Match responses that left slice s
0x108 + 16s  ``MISS_COUNT[s]``     RO      0      No-match responses that left slice s
0x10C + 16s  ``DISCARD_COUNT[s]``  RO      0      Headers discarded by flushes of slice s
0x800 + 8n   ``TABLE_LO[n]``       RW      0      Read: bits [31:0] of set n. Write: held, nothing is written to the table
0x804 + 8n   ``TABLE_HI[n]``       RW      0      Read: bits [63:32] of set n. Write: {written value, held value} is written to set n of both copies in one cycle
===========  ====================  ======  =====  ===================================================

Counters are 32 bits, wrap at 2\ :sup:`32` and are cleared only by a core
reset. ``STATUS`` and ``SLICE_STATE`` show values registered from the slices,
one or two cycles old. A read of the table window returns the copy that
``TABLE_COPY`` selects, as stored. There is one held value for the whole
window. It is cleared by a core reset, keeps the last ``TABLE_LO`` write of any
set, is not changed by a ``TABLE_HI`` write, and cannot be read back. A write
of 1 to an ``ERROR`` bit clears it, unless the event that sets the bit occurs
in the same cycle, in which case the bit stays set.

Unmapped offsets read 0 and ignore writes, with an OKAY response. Writes to RO
registers are ignored.

AHB-Lite slave and clock crossing
---------------------------------

The slave samples an address phase at a rising edge of ``fab_clk`` at which
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high. ``ahb_htrans`` of
IDLE or BUSY gives a zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are
ignored, and every beat of a burst is a single access. ``ahb_hreadyout`` is
high whenever no data phase of this slave is in progress.

Only word accesses are supported. An access with ``ahb_hsize`` other than
3'b010, or with ``ahb_haddr[1:0]`` other than 0, gets an ERROR response at
once, also while the handshake of the access before it returns to zero, and
does not reach the registers. An ERROR response takes the usual two
cycles, with ``ahb_hresp`` high and ``ahb_hreadyout`` low in the first and
both high in the second. The read data of an access that ends in ERROR is
not defined, and a write that ends in ERROR has no effect. ``ahb_hrdata`` is
defined only in the last cycle of an OKAY read.

Every other access crosses to ``core_clk``. The slave raises a request, the
core side performs the access and raises an acknowledge, and each signal is
synchronized by two flops in the receiving domain. The address, write flag and
write data are held stable in the ``fab_clk`` domain while the request is
high, and the read data and an error flag are held in the ``core_clk`` domain
while the acknowledge is high. ``ahb_hreadyout`` stays low until the
acknowledge returns, and the data phase then ends with OKAY, or with ERROR if
the core side flagged an error. After every access the slave takes no new
access until request and synchronized acknowledge are both low again, and an
access presented meanwhile waits with ``ahb_hreadyout`` low.

The number of wait states is not fixed, because each synchronizer adds one or
two cycles depending on the phase of the two clocks. With the crossing idle an
access ends within 8 ``fab_clk`` cycles of its address phase, and an access
that follows another at once may wait up to 8 more for the handshake to
return to zero. An access to the table window while the table is being cleared
waits until the clear ends (256 ``core_clk`` cycles after the core reset
ends). Accesses
are performed one at a time and in order.

A register write takes effect in the core domain at an edge between its
address phase and the end of its data phase. A read returns the value of the
register at the ``core_clk`` edge at which the core side performs it. Link
transfers accepted before the address phase of a write see the old value, and
transfers accepted after its data phase has ended see the new one.

Slice control
-------------

Setting ``SLICE_CTRL[s].STOP_INSERTS`` withdraws the insert credits of slice
s, and ``ins_ready`` falls for the whole link within 4 ``core_clk`` cycles of
the core-side write, which is no later than 4 cycles after the data phase of
the write ends. Inserts already accepted are staged as usual, and searches go
on.

Setting ``SLICE_CTRL[s].FLUSH`` withdraws both credits of slice s, and both
ready outputs fall for the whole link in the same time. Work already accepted
is finished first. Every accepted insert for slice s is staged, and every
accepted search is answered with the headers then present. Then every header of
the slice is discarded, their number is added to ``DISCARD_COUNT[s]``, the
slice clears its bitmaps (64 cycles), and ``SLICE_FLUSHED`` bit s is set. The
slice stays empty with its credits withdrawn until ``FLUSH`` is written to 0,
after which its credits return and ``SLICE_FLUSHED`` bit s clears. A flush that
has started runs to its end even if ``FLUSH`` is cleared sooner.

Slots are allocated as a ring, and slot order is arrival order. The head is the
oldest allocated slot and advances by one slot a cycle over slots whose header
has left, up to the tail. ``SPAN`` is tail minus head. A ring whose span
reaches 256 takes no more inserts, sets its ``ERROR`` bit and holds
``ins_ready`` low for the whole link, while searches continue. Inserts resume
once the head advances. One header that is never matched pins the head, and
255 allocations later the ring is full although ``OCCUPANCY`` may be small.
Software can read ``SPAN`` and ``OCCUPANCY`` and flush the slice.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on the clock of its domain. A pulse of any width on
``core_rst_n`` or ``fab_rst_n``, even one with no rising clock edge inside it,
resets the whole domain. A reset of a domain ends, for the block, at the second
rising edge of its clock after the reset input rises. Until then the logic of
the domain is in reset, and no port accepts a transfer while the logic behind
it is in reset. A reset of one domain leaves the other running.

A core reset (``core_rst_n`` low) clears the context table, every slice, all
registers and counters, and the response skid buffer. ``ins_ready``,
``srch_ready`` and ``resp_valid`` fall as soon as ``core_rst_n`` is asserted.
Accepted work that has not been answered is lost, and no response is sent for
it. After the reset ends the top clears both table copies (256 cycles) and
each slice clears its bitmaps (64 cycles, starting two cycles later). The
ready outputs rise only after both clears, at the 259th ``core_clk`` edge after
``core_rst_n`` rises, so the first insert or search can be accepted at the
260th edge, and it is handled normally. A table read or ``TABLE_HI`` write
that waited for the clear is performed as the clear ends and holds both ready
outputs low one more cycle, so the first transfer can then be accepted at
the 261st edge.

An AHB access whose request reaches the core side while the core logic is in
reset ends with ERROR and has no effect. An access whose address phase is
sampled at or after the first ``fab_clk`` edge after the core reset has ended
is performed. It sees every register at its reset value, ends OKAY, and a table
window access among them waits for the clear and then reads 0.

A fab reset (``fab_rst_n`` low) resets only the AHB slave and the ``fab_clk``
side of the crossing. Link traffic goes on, and every register keeps its value.
A request that the slave has already raised stays up until the core side
acknowledges it, so an interrupted access that reached the crossing is
performed. When both domains are in reset at once, the request is cleared.
While the slave is in reset, which includes the two ``fab_clk`` edges of the
synchronizer after ``fab_rst_n`` rises, it drives ``ahb_hreadyout`` high and
``ahb_hresp`` low. A transfer whose address phase is sampled in that time ends
at once with OKAY, has no effect, and its read data is not defined. The first
access after a fab reset is one whose address phase is sampled at the first
``fab_clk`` edge after the reset has ended, the third edge after ``fab_rst_n``
rises. It is taken normally. If the handshake of the access that the reset
interrupted has not yet returned to zero, the access waits in its data phase
until it has, which adds a few wait states. It then ends OKAY with the current
value of the register, which the fab reset did not change.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Insert and search of one slice, the search accepted 5 or more edges
       after the insert
     - The search finds the header if it matches and is present.
   * - Insert and search of one slice, the search accepted 0 to 4 edges after
       the insert (0 is the same edge)
     - Free.
   * - Insert accepted after a search of the same slice, while the search
       walks
     - Free. If the search returns it, no older matching header was present.
   * - Insert accepted at or after the edge at which a search's response is
       loaded into the ``resp_`` port register
     - Never found by that search.
   * - Two inserts to one slice
     - Age follows acceptance order.
   * - Two searches to one slice that match the same header
     - The one accepted first gets the header, and the other gets the next
       oldest matching header or no match. Responses leave in acceptance order.
   * - Searches to different slices
     - Independent. Their responses leave in any order.
   * - AHB table write and a lookup in the same cycle
     - Does not occur. The core side performs the write in a cycle in which
       neither copy is looked up, and a transfer in a port register waits one
       cycle, with no loss. A lookup before that cycle sees the old entry, and
       one after it sees the new entry in both copies.
   * - AHB table read and a lookup in the same cycle
     - As for a write. The read returns the entry as stored at that cycle.
   * - ``CTRL.MISS_STRICT`` changed during traffic
     - Transfers accepted before the write's address phase use the old value,
       those accepted after its data phase the new one, and those between
       either value. Headers already stored stay in their slice.
   * - ``CTRL.TABLE_COPY`` changed during traffic
     - No effect on traffic. It selects the copy for later window reads only.
   * - Table entry changed while its context has headers or searches
       outstanding
     - Forbidden by the software rules. Order and visibility are then not
       kept, although every search is still answered and no header is matched
       twice.
   * - ``FLUSH`` set during traffic
     - Accepted inserts are staged and then discarded unless an accepted
       search matches them first. Accepted searches are answered normally.
       Both links stop until ``FLUSH`` is cleared.
   * - ``STOP_INSERTS`` set during traffic
     - Accepted inserts are staged normally. The insert link stops, and
       searches go on.
   * - ``FLUSH`` and ``STOP_INSERTS`` both set
     - The flush proceeds. After ``FLUSH`` is cleared the insert credits stay
       withdrawn until ``STOP_INSERTS`` is cleared.
   * - Core reset in mid-traffic
     - All headers and accepted work are lost, and no response is sent for
       searches that were not answered. The ready outputs return after the
       clears.
   * - Core reset during an AHB access
     - The access ends with ERROR if the core side had not performed it, or
       with OKAY if it had, and never hangs.
   * - Fab reset in mid-traffic
     - No effect on the links or registers.
   * - Fab reset during an AHB access
     - The data phase ends with OKAY at the next ``fab_clk`` edge, and read
       data is not defined. The access is performed whole if the slave had
       raised its request, and not at all otherwise, never in part.
   * - Search or insert for a context that no way holds
     - Steered to slice H2(context) with ``MISS_STRICT`` 0. Dropped, or
       answered with status 2, with ``MISS_STRICT`` 1.
   * - Insert when a ring is full
     - Not accepted, because ``ins_ready`` is low for the whole link.
   * - Counter read while it counts
     - The count at the ``core_clk`` edge at which the core side performs the
       read. A 32-bit counter is read whole, never torn.
   * - ``ERROR`` bit cleared in the cycle its event recurs
     - The bit stays set.
   * - ``TABLE_LO`` written twice before ``TABLE_HI``
     - The last value is held. ``TABLE_HI[n]`` writes it to set n whatever set
       the ``TABLE_LO`` write addressed.
   * - Responses from several slices in one cycle
     - Round robin, one a cycle. Each is loaded into the port register within
       3 cycles when ``resp_ready`` is high, and their order is free.
   * - Slice responses and an unknown-context response in one cycle
     - The slice responses go first.
   * - Table window access while the table is being cleared
     - Waits until the clear ends.

Software rules
--------------

* A table entry is added, changed or removed only while its context has no
  header in any slice and no search outstanding.
* ``CTRL.MISS_STRICT`` is changed only while no context that misses the table
  has a header in any slice. Otherwise those headers stay in slice
  H2(context) where no search reaches them until a flush.
* ``SLICE_CTRL[s].FLUSH`` is held at 1 until ``STATUS`` shows
  ``SLICE_FLUSHED`` for slice s.
* The held low word is written with ``TABLE_LO`` immediately before the
  ``TABLE_HI`` write of the same set.

ECO revisions
-------------

The second stepping adds two ECOs to the routed base design. ECO A changes
the ranks of inserts and searches on the bitmap ports of each slice, and ECO B
adds ``CTRL[2]``. Either can ship alone or both together, and the rules of the
sections above hold in each revision except where this section replaces them.
With ``CTRL[2]`` at 0, ECO B changes no transfer, response or cycle count.

ECO A, insert priority
~~~~~~~~~~~~~~~~~~~~~~

Each slice has an insert priority state, held in one flop, which sets the
order in which the users of a bitmap macro get its port.

=========  ====================================================================
State      Order on the bitmap ports
=========  ====================================================================
clear      removals, then search row reads, then the update engines
set        removals, then the update engines, then search row reads
=========  ====================================================================

A removal is the write-back of the held rows of a search that matched, which
can take place at one edge only. The update engines set the bits of inserts
and clear the wildcard side of a removal, and each engine takes a waiting
removal ahead of an insert, so removals come before inserts in both states.
The clear state works as the base design does. The base design ranks
searches above removals, but there the two never ask for a port in the same
cycle, because a search asks only while its slice is idle or the search in
progress is at its compare. In ECO A they meet only when a refused search asks
again, as described below, and the removal goes first.

With the state set, a search row read yields to an update engine that is at
its read or write step on the same kind of bitmap (source or tag) and that no
removal holds back. The engine counts from its state alone, so it also counts
in a cycle in which a match cancels its insert, and the port then stays
unused for that cycle. This keeps the cancel, which is known late in the
cycle, off the search grant, which steers the addresses and write data of the
bitmap macros.

The state is loaded at every edge from q, the number of full staging entries
in the cycle before that edge. It is set when q is 3 or more, cleared when q
is 0 or 1, and kept when q is 2. The staging entries are the four oldest
entries of the insert queue that hold an allocated slot. An entry is full from
the edge at which its slot is allocated, the edge after the slice takes its
insert, until the edge at which its bitmap update writes its rows or a match
cancels that update.

An entry whose bitmap update is done and that only waits to leave the queue,
for its pool write or behind an older entry, does not count as full. It asks
for no bitmap port, so ranking inserts first on its account would take cycles
from searches without speeding any insert. The state thus follows the
backlog of bitmap updates, which is what holds the ports.

The state is clear after a core reset. A flush empties the queue when it
discards the headers, and the state is clear from the edge after the one at
which ``stat_discard_valid`` rises, through the 64-cycle bitmap clear that
follows.

The next search of a slice asks for its rows while the search in progress is
at its compare (Design plan, section Search pipeline). In ECO A a search that
is refused there asks again in the next cycle when the search in progress
ends its walk there, or at its next compare when it goes on, and then in
every cycle until it is granted, so each refusal costs it one cycle. In the
cycle after the compare a search that reads a side written back by the
removal of the search in progress is refused again.

During a burst of inserts to one slice at the link rate the staging entries
stay full, and the update engines of the two halves can hold the ports of
both halves in every cycle. A search of that slice can then wait until the
burst ends or the ring fills, which is about 384 cycles beyond its normal
latency at the most. After a shorter burst the search goes on once one
staging entry or none is full. Three full staging entries can also occur under
the rated load, so the state can set there too, and neither the 13-cycle bound
nor the latency formula of section Latency and throughput is stated for
ECO A.

The figures of ECO A come from measurement. The bench runs on the ECO A
revision fill the table below, and until they do no figure of ECO A is stated.

===================================  ===============================================  ============
Figure                               Definition                                       ECO A
===================================  ===============================================  ============
insert cycles                        ``slice_insert_cycles`` of the workload run      4.00
match cycles                         ``slice_match_cycles`` of the workload run       4.00
match latency at the rated load      ``match_latency_cycles`` of the workload run     13
longest search wait under an insert  cycles by which a search of that slice exceeds   376
burst to one slice                   its latency on an idle slice
link stall                           cycles with ``ins_ready`` or ``srch_ready`` low  501
                                     during that burst
===================================  ===============================================  ============

The burst figures come from 300 inserts offered at the link rate to the empty
slice 0 of the workload run, with one search a cycle offered round robin over
the four slices. The burst took 573 cycles, ``srch_ready`` was low in 361 of
them and ``ins_ready`` in 273, and the searches of the other slices exceeded
their idle latency by 2 cycles at most once accepted.

ECO B, ANY_TAG exclusion
~~~~~~~~~~~~~~~~~~~~~~~~

ECO B adds ``CTRL[2]`` (``ANY_TAG_EXCLUDE``, RW, reset 0), which every slice
receives on ``cfg_ctrl[2]``. A search captures the bit when its slice takes
it, into its search queue entry, and uses the captured value at every compare
of its walk. With the bit captured as 1, a search with ``srch_any_tag`` high
does not match a header whose tag bit 31 (header bit 103) is 1. Such a header
is a rejected candidate like any other header that the search's rows select
and that does not match, and it stays present. The context and source rules
are unchanged, and a search with ``srch_any_tag`` low is not affected.

The oldest-match rule applies to the headers that the search does not
exclude. A walk that meets only excluded headers answers no match (status 1),
and the latency rules of section Latency and throughput apply with every
excluded header counted as a rejected candidate, so on an idle slice a no-match
after c rejected candidates, excluded or not, has a latency of 9 + 3(c - 1).
Status 2 is not affected.

The bit passes through three ``core_clk`` registers on its way to a search. Let
W be the edge at which ``CTRL`` takes a write. The top's register stage drives
the new value on ``cfg_ctrl[2]`` of every slice from W + 1, and the slice's pin
register holds it from W + 2. A search that its slice takes at W + 3 or later
uses the new value, which is every search accepted at the top at W + 1 or
later, since a search reaches its slice two edges after acceptance (section
Credits). A search that its slice took at W + 2 or earlier, whether still
queued or walking, keeps the value it captured. W is the fourth rising edge of
``core_clk`` after the ``fab_clk`` edge at which the slave raises the write's
request, or the fifth when the request synchronizer takes a second cycle. When
the crossing is idle, the slave raises the request at the first ``fab_clk``
edge of the data phase, the one after the edge that samples the address phase,
and at the nominal clock ratio W is then the sixth or seventh ``core_clk`` edge
after that sampling edge. The request is raised later when the access waits for
the handshake of the one before it. The first search that can see the new value
is accepted at the fifth or sixth ``core_clk`` edge after the edge that raises
the request, and every search accepted after the write's data phase has ended
sees it. A write to ``CTRL[2]`` changes no stored header.

umq_slice
---------

``umq_slice`` is hardened once and placed four times. It has no ready outputs
on its insert and search links. The top sends a transfer only within the
credits that the slice reports on ``stat_ins_free`` and ``stat_srch_free``,
and the slice takes every transfer that is offered. Every output comes from a
flop.

=======================  =====  =====  ==========================================================
Port                     Dir    Width  Function
=======================  =====  =====  ==========================================================
``core_clk``             in     1      Clock
``rst_n``                in     1      Reset, active low, asserted asynchronously and released on ``core_clk`` (from a register in the top's spine, registered again at the slice pin)
``ins_valid``            in     1      An insert is taken at this edge
``ins_header``           in     128    Header to stage
``srch_valid``           in     1      A search enters the search queue at this edge
``srch_context``         in     16     Search fields, as at the top
``srch_source``          in     24
``srch_tag``             in     32
``srch_any_source``      in     1
``srch_any_tag``         in     1
``srch_id``              in     16
``resp_valid``           out    1      Response offered
``resp_ready``           in     1      Grant from the top's merge, the response leaves at an edge with ``resp_valid`` and ``resp_ready`` high
``resp_id``              out    16     ``srch_id`` of the search answered
``resp_status``          out    2      0 match, 1 no match
``resp_header``          out    128    Matched header, all zeros unless the status is 0
``cfg_ctrl``             in     8      [0] flush and [1] stop inserts, from ``SLICE_CTRL[s]`` through a ``core_clk`` register. [7:2] spare, tied low at the top and unread (ECO B takes bit 2)
``stat_ins_free``        out    4      Free insert queue entries, 0 to 8, limited by free ring slots, 0 while clearing, flushing or stopped
``stat_srch_free``       out    4      Free search queue entries, 0 to 8, 0 while clearing or flushing
``stat_span``            out    10     Ring span, 0 to 256
``stat_occupancy``       out    10     Present headers, 0 to 256
``stat_ready``           out    1      Bitmap clear after reset or flush done, and neither flushing nor flushed (0 while ``cfg_ctrl[0]`` is 1)
``stat_flushed``         out    1      Flush requested, and the slice is empty and cleared
``stat_insert``          out    1      One-cycle pulse per insert staged
``stat_match``           out    1      One-cycle pulse per match response that left the slice
``stat_miss``            out    1      One-cycle pulse per no-match response that left the slice
``stat_discard``         out    10     Headers discarded by a flush, valid with ``stat_discard_valid``
``stat_discard_valid``   out    1      One-cycle pulse per flush
``scan_in``              in     4      Scan chain inputs
``scan_out``             out    4      Scan chain outputs (tied low in the RTL and driven once the flow stitches the chains)
``scan_en``              in     1      As at the top
``test_mode``            in     1      As at the top
=======================  =====  =====  ==========================================================

An insert offered at edge e is registered at the slice pins at e. Its slot is
allocated at the ring tail and marked present at e + 1, and ``stat_ins_free``
reflects it from edge e + 1. A search offered at edge e enters the search
queue at e, and ``stat_srch_free`` reflects it from edge e + 1. The slice
drives ``resp_valid`` from its response register and keeps the response stable
until the edge at which ``resp_ready`` is high. While ``rst_n`` is low
``resp_valid`` is low and both free counts are 0. They stay 0 during the
64-cycle bitmap clear that follows, and rise at the 64th edge after the first
edge at which ``rst_n`` is sampled high. The rules of the sections Matching
and Slice control apply to each slice on its own, with edges counted from the
edge at which the slice takes the transfer. An idle slice loads the response
of a first-candidate search into its response register 6 edges after taking
the search.
