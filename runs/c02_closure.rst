Closure run c02: second pending match, leaf-ordered scan chains, top balance and grid
=====================================================================================

Run c02 rebuilt both levels stage by stage, in a worktree with a build folder
of its own, on the RTL of commit 4c776a1 (the second pending match) and the
flow of commits 5cd4859 to 74764c9. It is not a ``make signoff`` from an
empty build folder. The slice's synthesis and placement ran at 16:13 on the
same RTL, outline and chain lists, before the restitch was committed; the
slice was taken again from its clock tree stage at 16:52, and its routed
repair stage was built while the run went on (three tries, below). The top
ran from synthesis to GDS from 18:35 on the slice's first views; its GDS was
merged again after the repair, whose cells keep their footprints and pins.

Causes and fixes
----------------

Second pending match (Design review, B-1 and B-2)
   The slice bench case ``pending_pair`` failed on the frozen RTL: the search
   taken five edges after Y answered no match (seed 1, edges 32478 to 32484,
   status 1) while Y was present, because the candidate combine counted one
   pending pick at most in ``more``. ``staged_latency`` took 9 edges at the
   slice where the Interface document gives 6. The insert queue now reports a
   second pending match, and a pending pick whose slot a half's key already
   shows is not counted twice. The Murphi run with the three-edge window in
   which PM-1 was found (``umq_pipeline_window3``) passes with the change.

Flat timing
   The 495.2 ps of c01 is the late (derated) arrival of the flat session's
   reference pin, ``u_slice3/u_insert_queue.entry[6].stored[3]_reg/CLK``, not
   a mean. Read as the sign-off's budgets read them (mid arrivals), c01's
   registers average 442.8 ps at the top and 464.6 to 467.2 ps in the four
   slices, while the slice view gives 467.1 ps (pin 205.1 ps and the mid of the
   view's clock tree paths, 262.1 ps). The view therefore agreed with the flat
   slice registers within about 2 ps. The top's registers were early: the
   balance stopped 8.3 ps short at the clock tree stage, and the routed tree
   came out 16 ps earlier than the placement estimate. The balance now aims
   11 ps past the slice registers at the estimate and sizes its last stage; a
   trial that overshot by 19.8 ps passed flat setup but missed flat hold on
   the ``scan_in[5]`` input by 15.4 ps.

   In c02 the top's port registers sit at 482.2 ps and the slices' at 463.3 to
   473.5 ps (clock report, SS), and flat timing still misses (below). The
   worst setup path, ``resp_ready`` to ``resp_header[48]_reg``, counts its
   budget from the late arrival of a slice register (506.6 ps) and captures at
   the early arrival of a top register (444.6 ps after the edge): the 5%
   derates act on the slice's and the top's register trees, which share only
   the trunk, so about 60 ps separate the two ends where the top's own
   sign-off, whose reference register shares the top's tree, sees far less.
   Balancing alone cannot close both the setup and the hold side of such an
   input path; the reference of the flat session is the open question.

Hold buffers and scan chains
   Hold repair inserted 2,637 buffers at the top and 4,224 in the slice in
   c01, mostly on scan hops. Chains are stitched at global placement, before
   the clock tree exists, so 990 of the top's 1,639 hops and 3,245 of the
   slice's 4,528 joined two clock leaves (read from c01's clock tree
   databases), and their hold checks see the 5% derate on both branches below
   the common buffer. In c01 every slice hop inside one leaf passed hold
   without a buffer. After the tree is built each chain now takes its flops
   leaf by leaf (``restitch_by_leaf``), and the top repairs hold with the
   common 10 ps margin instead of 20 ps.

Top's static drop
   ``make ir-top`` now places each slice's own current at each of its 609 pin
   vias per rail, from the slice's sign-off ``ir`` output. On the c01 top that
   gave 2.10% (VDD) and 2.06% (VSS), against the 2% share. Of the command's
   3.50% and 3.85% at u_slice1 (its current joined at one column), the
   slice's M6 straps and V6 cuts take 2.05% and 2.02% and the top's grid above
   them 1.46% and 1.83%. The top's M7 straps move from a 10.8 um to a 5.4 um
   pitch (1.65% and 1.61% on the c01 top with the solver).

Routed setup of the slice
   Global route read +15.5 ps, and detailed routing gave -26.7 ps on the head
   to age paths (TNS -1,727 ps) and one net 14 ps over the 320 ps slew limit;
   c01 had lost 17 ps from global route to the routed database. A routed
   stage now repairs both by threshold voltage swaps chosen by the resizer on
   the extracted database and made in the routed DEF, since an SLVT cell has
   the footprint and pins of its LVT twin. Tries that did not stand: an
   incremental detailed route after resizing (489,964 violations 30% into its
   first pass, twice), and swaps in the database, which took the wires off 29
   to 33 nets. The first DEF round trip left the cells' supply pins off their
   nets and, by extracting before writing, lost the router's patches and
   eight wire ends of the GDS; both are mended in 74764c9.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - c01 slice
     - c02 slice
     - c01 top
     - c02 top
   * - hold buffers at the clock tree stage
     - 4,224
     - 2,002
     - 2,637
     - 716
   * - hold buffers at global route
     - -
     - 238
     - -
     - 29
   * - setup at global route, flow (ps)
     - +18
     - +15.5
     - -
     - +6.8

Sign-off
--------

The slice was signed off on its final database of 74764c9 (routed repair
with the supplies joined and the database written before extraction), in a
worktree of that commit. The top's sign-off ran from 20:41 on the top of
ba5c1f4, with the slice's LEF, views and GDS from the repair before 74764c9
(the same cells, wires and timing; the GDS lacked eight M2 wire ends and the
router's patches inside the slice). The top's layout checks therefore need a
second run on the final slice, which this record does not have.

The top's own sign-off misses:

::

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place4100/Y 0.3221 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.030081 ns (at least 0), resp_ready to resp_header[48]_reg/D;
                42 of 5997 endpoints miss, by 0.7547 ns in all
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 72.487 ps (at most 60), u_search_path.sent[1]_reg/CLK
   PASS  ir           2 of 2 items passed

Its static drop passes at sign-off (VDD 0.79%, VSS 1.25% against the 2%
share; 3.50% and 3.85% in c01), so the two ``tool:`` rows of ``signoff/pending``
are removed. The setup miss comes after detailed routing: global route read
+6.8 ps, and with M7 straps every 5.4 um the spine has fewer M7 tracks. The
``scan_in[5]`` input lost its buffer in the restitch, which connects the first
flop of a chain to the net behind the port, and the hold repair at the top's
10 ps margin put no buffer there either. A new top run needs the port buffer
in the restitch and more setup margin on the ``resp_ready`` fan-out.

Project checks
--------------

Run on the c02 databases before 74764c9 (same cells and nets in the slice):
``make reset-check`` (no unknown sample), ``slice-check`` (clean),
``top-check-6_final`` (passes), ``scan-flush-slice`` (4 chains, 0 errors),
``vt-mix-slice`` (6.7% SLVT) and ``vt-mix-top`` (10.7%), and ``clock-levels``
(worst offset 28.3 ps at SS and 39.4 ps at FF, limit 55.6 ps) pass.
``flat-timing`` fails:

::

   corner mode   setup WNS  setup TNS  hold WNS   hold TNS   X setup    X hold
   slow   func       -22.3     -438.0      -6.4       -6.4      14.9      66.6
   slow   shift      251.9        0.0      -2.2       -2.2    6498.2      66.6
   fast   func        88.1        0.0       2.9        0.0     130.5      30.5
   fast   shift      573.6        0.0       3.9        0.0    6694.0      30.5

``make ir-top`` was not run on c02.

The slice's sign-off on the final database of 74764c9::

   SIGNOFF FAIL umq_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   FAIL  record       16 of 17 items passed
           fail cell_area_um2: 4482.6, recorded as 4635.9 (within 92.7)

Every other check passes: slack (+8.7 ps setup at SS, +3.9 ps hold at FF),
electrical, clocks, LVS, DRC, grid, ir (0.414%), gatesim, bench, coverage
(100% of lines and branches), mutants (25 of 30 and 19 of 20 in control by the
slice's own bench; among the survivors ``same_slot[1]`` of the new candidate
combine), equivalence and power (49.6 mW). The cell area fell 3.3% with the
hold buffers that the restitch saved (31,903 placed cells against 34,539), and
``runs/signoff.csv`` held c01's figures, so a run with ``--record``, which
renews the file, was started on the same database.

The top's sign-off::

   SIGNOFF FAIL umq_top (not signed off): 23 passed; failed: drc, slack, clocks, electrical, levels, record

Besides the misses above, drc fails with 248 M2 and 1,655 M3 corner-to-corner
spacing and 17,924 V1 enclosure errors, all near x = 320 to 341 um and
y = 111 to 114 um, inside u_slice3's area; levels fails because no slice run
judged the slice GDS that the top read; record fails on cell area (1,614.4
against 1,753.4 um2), on setup and on power (17.4 mW, since without the
slice's own run the slices count only by their views). The slice GDS that the
top read is the one whose database lost the router's patches to the early
extraction (mended in 74764c9, after which the slice's own DRC passes), so the
top's drc, levels and record need the top's GDS merged again with the final
slice and a new run; this record does not have it.

The run with ``--record`` on the same slice database renewed the slice's rows
of ``runs/signoff.csv``::

   SIGNOFF PASS umq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
