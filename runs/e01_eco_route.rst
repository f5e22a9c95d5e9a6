Run e01: ECO A and ECO B on run c06's routed slice
==================================================

``make eco-slice-a`` and ``make eco-slice-b`` ran on a copy of run c06's build
folder (its slice is the same as run c07's), with the ECO stage of commits
e393bc9 to d4aa5ab. The functional change of each ECO was applied within the
budget of 300 cells::

   eco eco_a: 99 cells added, 0 moved, 0 resized, 6 removed (105 against a budget of 300)
   eco eco_b: 105 cells added, 0 moved, 0 resized, 69 removed (174 against a budget of 300)

Routing did not converge:

=============================================  ==============================
Stage of the ECO stage's routing               ECO B
=============================================  ==============================
Nets to route, nets crossing new cells         896, 603
Without guides after the incremental route     607 (read in the placed database)
First router call                              stopped, DRT-1231 at
                                               ``rejected_odd[8]_reg/SE``
Incremental guides only (e393bc9)              693 violations, 659 nets without
                                               wires
Full global route after it (4b62a5d)           6,960, 2,904, 2,826, 2,735
                                               violations; 52 nets without wires
Global route after the retry (d4aa5ab), ten    2,734 to 2,737 violations from
passes, fourteen threads                       the fourth pass on; every net
                                               routed; setup +1.2 ps, hold
                                               -23.5 ps (stage's own report)
=============================================  ==============================

ECO A stopped first at ``resp_header[64]_reg/SE``, then at the same pin as
ECO B, and ended with 4,464 violations and 86 nets without wires at 4b62a5d;
it was not rerun at d4aa5ab. No cell added by either ECO lies within 2 um of
``rejected_odd[8]_reg``. The router's remaining violations were not read, and
no ECO database was signed off.

.. image:: e01_slice_eco_b.png

ECO B on c06's slice after the run at d4aa5ab, with its router violations.
