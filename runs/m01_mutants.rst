Run m01: slice mutants by the top-level bench alone
===================================================

At a release the sign-off command counts only the design's own bench, the
top-level bench, and not the slice bench. Run r02's mutant runs gave 83.3%
(25 of 30) on the base slice and 76.7% (23 of 30) on the ECO slice by the own
bench alone, against 85%.

The top bench gained directed slice 0 cases (commits cc2f889 and 872cd0f):
``queued_order`` and ``queued_landing`` (a search answered while a burst
waits in the insert queue), ``compare_refusal`` (a search refused at the
compare asks again at the resolve, also after an ANY_TAG match),
``removal_side`` and ``writeback_snoop``, and the update and bitmap port
races now run on slice 0 as well as slice 1. ``signoff run ... --only
bench,mutants -j 2`` ran on each configuration with those cases (the draw
unchanged); the bench check passed on all four.

=========================  =================  =================
Configuration              Before (r02)       After (m01)
=========================  =================  =================
umq_slice, all             83.3% (25 of 30)   83.3% (25 of 30)
umq_slice, control         95%                95%
umq_slice_eco, all         76.7% (23 of 30)   83.3% (25 of 30)
umq_slice_eco, control     90%                95%
umq_top_eco, control       85%                100% (20 of 20)
umq_top_eco, all           93.3%              96.7%
=========================  =================  =================

The ECO top's control survivors in the new logic (``u_slice0.u_search.refused``
with ``~search_grant`` inverted, the update engine's ``writeback_tag_row ==
tag_row`` stuck at 0, the arbiter's ``update_source`` stuck at 1) are caught
by the ``collide`` run.

Survivors left at the slice, none of which a legal stimulus showed at the
top's ports in cycle-by-cycle comparisons of 12 runs of each configuration
(evidence, not a proof):

- ``any_pick`` (bit 0 of ``first + 3`` stuck at 1) and ``other_pick``
  (``other_ready[0]`` stuck at 0) hold a pool write only until the oldest
  entry retires, which its own bitmap update delays by at least two cycles.
- The even engine's ``fifo_tag`` (the condition stuck at 0) also writes the
  second FIFO entry, which is empty whenever the condition holds.
- The search queue's ``full`` (bit 1 of the count stuck at 0) differs only
  at a count of 10, and the credits cap it at 8.
- The header on a no-match response (5 and 6) never reaches the top's ports,
  since the response merge passes a slice header only with a match.

So both slice configurations stay at 83.3% by the own bench alone, one
mutant short of the 85% that binds at ``--release``. The ECO top's survivor
6 (a reset value bit in ``umq_search_path``) was not looked into. No full or
``--release`` run was made with these cases, nor coverage or gate simulation.
