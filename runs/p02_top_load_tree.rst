Probe p02: the response port's load tree and the hold repair calls
==================================================================

From run r03's placed top (``3_place.odb``, with r03's routed slice as the
block), in a worktree of main with the top's clock tree stage changed, at
eight flow threads (six for detailed routing). Only the stages from the clock
tree to the routed repair ran; no sign-off check ran on it.

The miss
--------

Run r03's top missed setup by 9.7 ps on 24 endpoints, all from ``resp_ready``
into the response port register. The gate that ``resp_ready`` drives (the
port's load enable) had 147 loads in a box of 12 x 22 um at x = 335 to 347 um,
y = 136 to 157 um, next to the response ports, and the placement repairs had
put them behind a buffer tree up to eight deep (``place3927``,
``fanout4929``, ``load_slew4934`` ... ``load_slew4923``, 145 ps of buffers at
SS). Setup repair after the clock tree left -10.9 ps there; global route read
-20.2 ps and the routed repair -16.7 ps.

Changes
-------

- ``rebuild_port_load_trees`` (``flow/umq_top/ports.tcl``), called after the
  clock tree ahead of timing repair: a load tree deeper than one buffer behind
  a gate that the port reaches through buffers is taken apart, and its loads,
  in order along the longer side of their box, go behind one level of buffers
  of at most 24 loads. Log: ``_08605_: 25 buffers up to 8 deep before 147
  loads replaced by 7 buffers of up to 21 loads``.
- With setup met, the hold repair ended after its first pass with the search
  input registers 34 ps short of its margin. Its log and the resizer's source
  show why: a hold buffer that brings the worst setup slack under the setup
  margin is taken back, and the count of inserted buffers is then set to
  zero, so the pass loop sees no progress and stops. In r03 the worst setup
  slack was already under the margin (the ``resp_ready`` miss), so nothing
  was taken back. ``flow/lib/hold_calls.tcl`` makes ``repair_timing_helper``
  run setup repair, then hold repair in further calls while the worst hold
  slack improves, with a hold buffer allowed down to 10 ps of setup slack on
  its path (``HOLD_SETUP_MARGIN``); at the setup margin of 40 ps no hold
  buffer could go on ``resp_ready``'s paths. The top uses it after the clock
  tree and, by ``PRE_GLOBAL_ROUTE_TCL``, in the repair after global routing.

Results
-------

Slack in ps as the flow's own repair reports it, setup at SS against the
constraints, hold at FF with the repair's extra 25 ps on every input:

==========================  ===============  ===============
Stage                       r03              p02
==========================  ===============  ===============
Clock tree, setup / hold    -10.9 / +10.1    +41.3 / +2.2
Global route, setup / hold  -20.2 / +10.0    +22.2 / +2.7
Routed, setup / hold        -16.7 / +1.6     +23.8 / -0.7
==========================  ===============  ===============

The routed hold figure includes the 25 ps that the repair adds to the
inputs, so against the constraints the worst hold slack is about +24 ps.
Hold repair calls after the clock tree: -52.9 to -24.0, -24.0 to +2.2, then
no change; after global route: -11.2 to +2.7.

.. image:: p02_top_route.png
   :width: 480
   :alt: umq_top after the routed repair in probe p02
