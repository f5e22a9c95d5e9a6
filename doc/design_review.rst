Design review
=============

This table keeps every fault found in the review of the plan before design
work (DR-1 to DR-17), in the second review of the plan (R-1 to R-5) and in a
reading of the frozen slice RTL (B-1 and B-2), each with its failing case,
severity, fix or reason for none, and the test or check that covers it. Rows
E-1 to E-4 are cases from the review of the ECO revisions, entered once their
bench case held.

The last column names the bench runs (``+test=NAME``) and the project's own
checks that cover each row. Their results stand in the README. A row marked
not built yet belongs to an ECO revision whose run is planned but does not
exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - Headers P and Q sit in one half and share a tag row. A search for Q
       rejects P at the full compare and clears P's bit in its held rows, and
       Q's removal writes those rows back. P is never found again.
     - Rejected candidates go into a separate rejected mask. A write-back
       clears only the matched slot and stale bits.
     - ``+test=collide``
   * - DR-2
     - serious
     - A search reads a source row. An insert on the same row is staged later
       and writes its bit, and the search's removal then writes back its older
       copy, erasing the insert's bit.
     - Every held copy takes every later write to its row until it is written
       back or dropped. An insert whose bitmap update is still pending is
       found from the insert queue.
     - ``+test=collide`` (update race case), the slice pipeline model
   * - DR-3
     - serious
     - Inserts accepted while staging is full, the ring is full, the slice is
       stopped or is clearing after reset wait unstaged. A search accepted
       five cycles later misses them.
     - Credit-based ``ins_ready`` and ``srch_ready``. Every accepted insert
       reaches its slice at edge 2, and a slice withholds its credits while
       clearing, flushing or stopped.
     - ``+test=credits`` (full staging, full ring, stopped slice and the clear
       after reset, each with a search five cycles after the held insert), the
       message model
   * - DR-4
     - serious
     - Stale copies written back set bits of freed slots, and a header matched
       before its bitmap update leaves that update to set a freed slot. Stale
       bits accumulate and become false candidates after the ring wraps.
     - Held copies take removals as well as inserts. A matched staged insert
       cancels its update. A stale bit found at the compare is cleared in the
       copy and leaves the macro with the next write-back of that copy.
     - ``+test=wrap`` (each ring wraps several times, and first-candidate
       latency stays at 9), the slice pipeline model
   * - DR-5
     - serious
     - With an idle latency of 11, a second search one cycle behind another in
       one slice, or four slices answering together, takes 14 cycles.
     - Idle latency cut to 9 by removing the top's steering and merge
       registers. The 13-cycle bound is stated with its conditions, and the
       latency under other loads by a formula.
     - ``+test=workload`` (``match_latency_cycles``), ``+test=latency``
       (back-to-back searches against the formula)
   * - DR-6
     - serious
     - A fab reset clears the held request data while the core samples it and
       the core writes a mix of bits. A short fab reset leaves an acknowledge
       that ends the next read at once. A short core reset performs a write
       that the fab side reported as an error.
     - An outstanding handshake finishes across a reset of either side alone.
       The held data has no reset, the core side answers a request seen during
       its reset with an error and without acting, and the slave raises no new
       request until the last one is acknowledged and the acknowledge is low
       again.
     - ``+test=ahb_reset`` (fab-only and core-only pulses of two to four
       cycles during writes and reads, each followed by an access in the first
       cycle after the reset ends), ``+test=reset_traffic`` (each reset in
       mid-traffic, and fab reset pulses shorter than a ``fab_clk`` period,
       with no edge or one edge inside, during and just after table
       accesses, each aimed at the crossing handshake idle, the request up,
       or the acknowledge still high, at several phases of the two clocks),
       and ``make sim-handshake``, the same run with the handshake read inside
       the RTL, which fails a pulse that falls outside its window
   * - DR-7
     - serious
     - One slice in a long candidate walk or with a full ring uses up its
       credits and stops the link for all four slices.
     - Each slice has a search queue (eight entries after R-4). The stall is
       stated as a property of a link whose target is unknown at acceptance,
       and software sees each ring's span and can flush the slice.
     - ``+test=walk`` (double-wildcard walk over a full slice while the other
       slices are searched, every response checked, stall measured)
   * - DR-8
     - serious
     - Under ECO A a burst of inserts to one slice keeps staging above one
       entry. Inserts hold the bitmap ports and a search waits far beyond
       13 cycles.
     - The base revision keeps search priority. The ECO A specification states
       the worst case, about 384 cycles, for the backpressure assessment.
     - ``+test=workload`` on the ECO A revision: 300 inserts at the link rate
       to slice 0 with searches round robin, printing
       ``burst_search_wait_cycles`` (376) and ``burst_link_stall_cycles`` (501)
   * - DR-9
     - serious
     - The context table and pool macros power up unknown, and the kit models
       OR each write into the stored word. Entries can then never be removed,
       and reused slots are corrupted. The 64x256 macro has no model.
     - Both table copies are cleared when core reset ends. The project models
       every macro with overwriting writes, read-before-write, unknown contents
       at power-up and unknown read data when not enabled.
     - four-state reset check (``make reset-check``), ``+test=reset_traffic``
       (insert and searches at the first ready edge after reset)
   * - DR-10
     - minor
     - ECO B's control bit is read afresh at every candidate. A write during a
       walk gives an answer that neither setting allows.
     - Each search captures the bit when it enters the slice.
     - slice bench case ``exclusion_write`` (ECO B and ECO A with ECO B:
       searches taken before, at and after the bit changes, while others
       are queued and walking)
   * - DR-11
     - minor
     - A search for an unknown context goes to no slice and has no path to the
       response link.
     - A fifth merge input at the lowest priority, behind the queue of R-1.
     - ``+test=unknown``
   * - DR-12
     - minor
     - A table lookup, a pending read, modify and write, or a pool read that
       waits a cycle loses its data, because the SRAM output is not held.
     - Every macro output is registered in the cycle it arrives. AHB table
       reads hold the lookups for one cycle, as writes do.
     - ``+test=table`` (AHB table reads during traffic with ``resp_ready``
       stalls), ``+test=random``
   * - DR-13
     - minor
     - With both bitmap macros of a half in one orientation, 256 row nets per
       half cross the tag macro's write-data band, about 580 nets against
       about 470 tracks.
     - Tag macros flipped (R180 and MX), so that each read band sits next to
       its source macro's read band.
     - slice floorplan check (``make slice-check``, macro orientation),
       overflow at the first global route of the slice
   * - DR-14
     - minor
     - At about 1.6 W/mm2, single-point feeds at a 50 um bump pitch drop about
       2.7%, above the top's 2% share.
     - Power sources are pad footprints on M9 at a pitch of 50 um for each
       rail.
     - the ``ir`` check of ``signoff`` at the top, and ``make ir-top``, which
       spreads each slice's current over its pins where that check joins it
       at one column
   * - DR-15
     - minor
     - Fewer slots to reach 26,000 cells per slice would leave macros partly
       used, while the requirements fix 26 macros.
     - All six macros stay at every slot count. At 256 slots half of each pool
       macro's words are unused, and the cell count is reported against the
       26,000 estimate.
     - cell count at synthesis, in the run table
   * - DR-16
     - minor
     - A table indexed by context[7:0] cannot hold two live contexts with the
       same low byte, and the second loses its messages.
     - Three-way sets indexed by H8(context).
     - ``+test=table`` (several contexts in one set)
   * - DR-17
     - minor
     - One header that is never matched pins the ring head. The slice stops
       taking inserts 255 allocations later although most slots are free.
     - None in hardware, because the requirements fix the ring. The
       specification states it, and software reads each ring's span and can
       flush the slice.
     - ``+test=pinned`` (pins the head, checks ``ins_ready``, flushes and
       checks that traffic resumes)
   * - R-1
     - serious
     - Unknown-context responses had no credit. Ten unknown-context searches
       arrive with ``resp_ready`` low and the slices idle, all ten are
       accepted, and the responses that find no room are lost.
     - A four-entry unknown-response queue in front of the fifth merge input.
       Its free entries count in the ``srch_ready`` rule like a slice queue.
     - ``+test=unknown`` (ten unknown-context searches with ``resp_ready``
       low)
   * - R-2
     - serious
     - Four contexts share one H8 set of three ways, and the fourth cannot be
       installed. With 100 communicators this hits about one NIC in five.
     - With ``CTRL.MISS_STRICT`` at 0 (the reset value) a table miss steers
       inserts and searches to slice H2(context). With ``MISS_STRICT`` at 1 a
       miss drops inserts, which are counted, and answers searches with
       unknown context. An entry changes only while its context is empty, as
       the software rules of the interface state.
     - ``+test=table`` (a fourth context in one set), ``+test=unknown``
   * - R-3
     - serious
     - Under ECO A an insert could take the port at the one edge at which a
       removal can write back its copies. The rows are then lost and live
       headers are never found.
     - Settled in the specification. Removals stay ahead of inserts on the
       bitmap ports in both revisions, and ECO A exchanges only the ranks of
       searches and inserts. The slice pipeline model covers both arbitration
       modes.
     - ``+test=collide``, the slice pipeline model
   * - R-4
     - serious
     - The credit rule could not sustain the rated load on all four slices,
       because a four-entry insert queue has fewer free entries than the
       transfers in flight plus one.
     - Four landing entries in front of the four staging entries of the insert
       queue. All eight hold allocated slots and are candidates for the
       compare. The search queue has eight entries.
     - ``+test=workload`` (ready stays high at the rated load on all four
       slices), ``+test=credits``
   * - R-5
     - serious
     - The context macros were rotated by 90 degrees to fit the spine, which a
       FinFET array cannot be.
     - SRAMs are placed only in R0, MX, MY or R180. The spine is sized for
       upright ``fakeram_256x64`` macros (46.44 um), and the top is widened
       to 373.68 x 280.26 um to keep 4:3.
     - floorplan check of the slice (``make slice-check``) and of the top
   * - B-1
     - serious
     - Inserts X and Y of one context wait for their bitmap updates behind
       wildcard removals. X shares the search's source row without matching,
       and Y matches. A search accepted five or more edges after Y sees no
       candidate in its copies, and the insert queue offers only its oldest
       pending match, X. X is rejected, ``more`` counted one pending pick at
       most, and the walk answers no match while Y is present. The Murphi
       pipeline model found the same walk as PM-1 with a window of three
       edges.
     - The insert queue also reports a second pending match, which sets
       ``more``, so every staged header that the rows select is tried in age
       order. The slice is rebuilt for it.
     - slice bench case ``pending_pair`` (fails on the frozen RTL), ``pm1``,
       the slice pipeline model with a window of three edges
       (``umq_pipeline_window3``)
   * - B-2
     - minor
     - A search with ANY_SOURCE and ANY_TAG sees a staged header both in its
       copies, whose wildcard sides are all ones, and as the insert queue's
       pending pick. ``more`` counts it twice, so a no-match after one
       rejected candidate comes one round (3 cycles) later than the latency
       that the Interface document states.
     - A pending pick whose slot a half's copy already shows is not counted
       again, in the same change as B-1.
     - slice bench case ``staged_latency`` (fails on the frozen RTL)
   * - E-1
     - none
     - Under ECO A the insert priority state can set at the rated load, and
       first-candidate latency could grow past the 13 cycles of the goal.
     - None needed. ``match_latency_cycles`` is 13 on ECO A and on ECO A with
       ECO B, with 4.00 cycles per insert and per match.
     - ``+test=workload`` on ECO A and on ECO A with ECO B
   * - E-3
     - none
     - Under ECO B, inserts X (tag 0x8000_0001) and Y (tag 0x0000_0001) of one
       context and source wait for their bitmap updates behind wildcard
       removals. An ANY_TAG search with the bit captured as 1, taken five
       edges after Y, must pass over X and match Y through the second pending
       match.
     - None needed. The search matches Y, X stays present and a later search
       for its exact tag matches it.
     - slice bench case ``exclusion_pending`` (ECO B and ECO A with ECO B,
       seeds 1 and 2)
   * - E-4
     - none
     - Under ECO B, a search with ANY_SOURCE, ANY_TAG and the bit set whose
       only candidate is a staged excluded header X could count X twice, as in
       B-2, and answer one round late.
     - None needed. The search answers no match 6 edges after the slice takes
       it (9 at the top) with X taken 1 to 5 edges before.
     - slice bench case ``exclusion_staged`` (ECO B and ECO A with ECO B,
       seeds 1 and 2)
