Models
======

Two Murphi models check the matching rules and the slice's search-update
pipeline at the smallest sizes at which requests collide. ``make model``
installs rumur if it is missing, translates each model to C, compiles it with
``cc -O2 -mcx16 -pthread``, runs it with four threads and a limit of 300 s,
and fails on any error, counterexample or run past the limit. The verifiers,
their logs and the generated variants are written to ``build/model``.

Message model
-------------

``model/murphi/umq_messages.m`` holds one slice behind the top's two links.
The top accepts inserts and searches against the credits that the slice
reports, and the slice stages inserts in a ring, queues searches and walks
their candidates one at a time. Searches may use ANY_SOURCE and ANY_TAG. Each
hash folds to one row bit, so that a header of another context can fall in the
rows of a search and become a rejected candidate. A flush drains the slice and
discards its headers.

=====================  =====
Quantity               Size
=====================  =====
contexts               2
sources                2
tags                   2
ring slots             3
insert entries         2
search entries         2
response entries       1
=====================  =====

The properties are:

* no header is lost: every accepted header is on the link or in a slot until a
  search matches it or a flush discards it,
* the credits cover every transfer on the links,
* a match never skips an older header that the search must see, and a search
  that finds nothing leaves no such header behind,
* from every state all work can finish (a rumur ``liveness`` property).

A header must be seen when it was staged before the search read its rows,
which is stronger than the five-edge rule of the Interface document (section
Matching). Time is not modelled, so the model checks order, single match and
loss, and leaves cycle timing to the pipeline model.

With four ring slots and two response entries the run explored 61.9 million
states in 300 s without finishing, and the liveness proof that follows the
search is slower still. The model was cut to three slots and one response
entry. It never holds four headers at once, and a response always leaves
before the next decision.

Pipeline model
--------------

``model/murphi/umq_pipeline.m`` is one slice, cycle by cycle. One rule fires
per ``core_clk`` edge with the transfer that reaches the slice pins at that
edge (an insert, a search or nothing) and the merge's grant. Registers and
signals carry their RTL names, and every step follows the RTL of
``umq_slice``:

* the pin registers, the insert queue with its pool and bitmap flags, and the
  search queue,
* the ring with head, tail, span and the valid bitmap, and the age mask taken
  from the head,
* the four bitmap macros and two pool macros, each with one port and with read
  data that is valid only for the edge after the read,
* the search states from the row read to the decision, the held row copies
  with every engine write to their row merged, the write-back carried into
  the next search's copies, the rejected mask and the stale-bit clear,
* the AND with the valid bitmap and the inverted rejected mask, find-first per
  half, the oldest pending match of the insert queue, and the combine to the
  oldest key,
* the pool read or the staged copy, the full compare, the write-back of the
  held copies and the removal FIFO with the read, modify and write of a
  wildcard side,
* one update engine per half with its read, load and write states, the row
  buffer that follows write-backs, and the cancel of a staged insert whose slot
  is matched,
* the port arbiter (searches, then write-backs, then the engines), and the
  response register with the decision held while the merge waits.

``ARBITRATION`` set to 1 gives ECO A. Its hysteresis flop is set when three or
more insert entries are full and cleared when one or none is, and while it is
set the ports go to write-backs, then the engines, then searches.

=====================  =========================================
Quantity               Size
=====================  =========================================
halves                 2
slots per half         2
sources                2, or 1 in the runs with three live slots
source rows            one per source
tags                   2, both in one tag row
insert entries         4, all of them staging
search entries         1, besides the search in progress
=====================  =========================================

Source rows follow the source, so removals, forwarding and stale bits meet
rows that differ. Both tags map to one row, so that any search can reject a
candidate at the full compare.

The properties are:

* ``no header lost``: every live slot has its insert pending in the queue, or
  its bit set in its source row and its tag row,
* ``held copies cover every live header``: while a search holds its rows, each
  live header of those rows whose bitmap update is done is set in the copy,
* a match is on a live slot and returns the header staged there, so a header
  is matched at most once,
* a match is on the oldest matching header that the search must see, and a
  search that decides no match leaves no such header behind. A header must be
  seen when it was staged ``VISIBILITY`` (5) or more edges before the row read
  that the search uses,
* the write-back never loses its port, and the removal FIFO never overflows,
* no deadlock: from every state, with no further transfers and the merge
  granting, the slice drains within 40 edges. The ``drain`` rule runs those
  edges and checks that the queues, the search and both engines are idle.

The five-edge rule of the Interface document (section Matching) is counted
from acceptance at the top. An insert is allocated three edges after its
acceptance and a search reads its rows three edges after its own, so a search
accepted five edges after an insert reads its rows five edges after the
insert's staging, which is the window that ``VISIBILITY`` sets.

Decisions in the pipeline model
-------------------------------

* Inserts and searches reach the slice at different edges. Same-edge arrival
  was dropped to shorten the runs. An allocation still meets a row read at one
  edge when the search has waited in the queue.
* The credits are modelled as room in the slice for the transfer, which allows
  every sequence that the top's credit rule allows.
* The insert queue has four entries, all of them staging. Landing entries
  cannot occur while the ring holds no more slots than the queue has staging
  entries.
* Staged inserts that are not yet written are found through the insert
  queue's oldest pending match, as in the RTL, and not by setting their bits in
  the held copies as the Design plan describes (section Insert pipeline).
* The read, modify and write of a wildcard side runs in the update engine and
  takes the engine's rank in both arbitration modes.
* Flush, the bitmap clear after reset, the context, ``srch_id`` and the
  response contents are left out. A freed slot's pool word is undefined, so
  that any read of it stops the run.
* Fields that hold nothing (an idle engine's operation, a search's fields
  after it ends, macro read data after its edge) are undefined to keep the
  state count down.

Runs
----

With four live slots and a merge that may hold a response for any number of
edges, the run explored 15.2 million states in 600 s without finishing. Every
run is therefore cut by constants of the model.

==========================  ============  =====  ========  =======  =======
Run                         Arbitration   Live   Response  Sources  Inserts
                                          slots  stalls
==========================  ============  =====  ========  =======  =======
``umq_pipeline``            base          2      one edge  2        any
``umq_pipeline_span3``      base          3      none      1        5
``umq_pipeline_eco_a``      ECO A         3      none      1        5
``umq_pipeline_window3``    base          3      none      1        5
==========================  ============  =====  ========  =======  =======

Two live slots always lie in different halves, so a header and an insert in
the same half meet only in the runs with three live slots. Those runs stop
after five inserts, which wraps the ring once, and in them the ECO A flop is
set.

Results
-------

The runs below were made with ``make model`` at commit 4c776a1, with four
verifier threads each on a machine that other jobs were also using. Times are
wall-clock seconds of the verifier run alone.

==========================  ==========  ======  ========
Run                         States      Time    Result
==========================  ==========  ======  ========
``umq_messages``            5,219,597   124 s   no error
``umq_pipeline``            1,542,496   122 s   no error
``umq_pipeline_span3``      1,893,131   163 s   no error
``umq_pipeline_eco_a``      1,861,534   156 s   no error
``umq_pipeline_window3``    1,344,258   109 s   no error
==========================  ==========  ======  ========

``make model-fault`` stopped each fault variant on its named property.

Counterexamples
---------------

PM-1, a walk ends while a second pending insert matches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model was first run with a window of three edges from staging to the row
read, stricter than the Interface document. The runs with three live slots
then stopped on the property that a search finds every header that it must
see. The candidate combine offers only the oldest pending match of the insert
queue, and ``more`` counts keys, not pending matches. When two staged inserts
whose bitmap updates are both still pending match a search's rows, and the
copies hold no candidate, ``more`` is low. The search rejects the older
insert, takes that candidate as final and answers no match while the younger
one matches.

The shortest case found uses one context and one source, and two tags t0 and
t1 that map to one tag row. Edges are counted at the top from the acceptance
of A, and the slice starts empty with its head at slot 0.

====  ========================================  ==============================
Edge  Accepted                                  Effect
====  ========================================  ==============================
0     insert A (t1)                             slot 0, even half
1     insert B (t1)                             slot 1, odd half
2     search S1, ANY_SOURCE, t1                 matches A, and the even engine
                                                queues the source-row clear
7     insert X (t1)                             slot 2, even half, waits behind
                                                the clear
8     search S2, t1                             matches B, write-back to the
                                                odd half at edge 16
9     insert Y (t0)                             slot 3, odd half, its write
                                                loses the port to that
                                                write-back
12    search S3, t0                             reads its rows at edge 15 and
                                                finds X and Y pending
====  ========================================  ==============================

On the frozen RTL S3 answers no match, although Y matches. The Interface
document allows this answer, because S3 was accepted three edges after Y
(sections Matching and Requests that meet). The same walk also misses for a
search accepted five or more edges after Y, when the updates of X and Y wait
behind wildcard removals (finding B-1 of the Design review), which breaks the
five-edge rule. The combine now counts a second pending match in ``more``, as
the RTL does, so the walk tries Y after rejecting X. The run
``umq_pipeline_window3`` repeats ``umq_pipeline_span3`` with the window of three
edges and must pass. The sequence is the slice bench case ``pm1``, in which S3
now matches Y, and ``pending_pair`` is the five-edge case.

Fault check
-----------

``make model-fault`` builds two variants of ``umq_pipeline_span3``, each with
one fault put in, and succeeds only if each stops with a
counterexample of the named property.

=====================================  ===============================================  ===============================
Variant                                Fault                                            Counterexample
=====================================  ===============================================  ===============================
``umq_pipeline_no_forwarding``         held copies take no engine writes (``FAULT`` 1)  ``no header lost``, or a match
                                                                                        that skips an older header
``umq_pipeline_removal_last``          engines ranked above write-backs (``FAULT`` 2)   write-back lost its port
=====================================  ===============================================  ===============================

Both stop within 1,000 states. Which property stops the first variant depends
on the order of the threads, so the target accepts ``no header lost``,
``held copies cover every live header`` or a must-see check. Of three runs of
the target, one stopped on ``no header lost`` and two on "match skips an older
header that the search must see", which the ``drain`` rule reaches first. With
that rule disabled, in a run by hand, the variant stopped on ``held copies
cover every live header`` after 2,428 states, when an insert written at the
edge that loads the held copies was missing from them.
