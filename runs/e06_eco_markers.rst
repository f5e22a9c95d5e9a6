Run e06: the router on the routed base with the base's wires kept
=================================================================

Runs e01 and e02 stalled at 2,000 to 4,400 router violations whenever the
ECO stage kept the base's wires, so that the stage of release 1.0 routed every
net again. These trials read why. Each calls ``detailed_route`` on run r02's
routed slice with a few nets taken off, in a session of its own (scripts not
committed), and reads the router's marker reports. The slice is r02's, whose
base inputs are those of release 1.0.

Starting points
---------------

Two databases of the base were tried: ``6_final.odb``, which went through the
routed repair's DEF round trip and has no guides and no access points, and the
router's own ``5_2_route.odb``, which has both (36,026 nets with guides, 120,688
pins with a preferred access point).

=====================================  ===========================  ===========================
Trial                                  ``6_final.odb``              ``5_2_route.odb``
=====================================  ===========================  ===========================
no net taken off, every guide kept     not possible: the router     DRT-1231 at
                                       needs guides (DRT-0626)      ``resp_header[64]_reg/SE``
                                                                    at 40% of the first pass,
                                                                    94 markers by then
``scan_enable_0_31_net`` and 20 small  DRT-1231 at                  DRT-1231 at the same pin
nets taken off                         ``rejected_odd[8]_reg/SE``
                                       at 60%, 118 markers
both scan enable nets and the 20 nets  216 markers after the first  270, 232, 228 markers
taken off                              pass                         after three passes
=====================================  ===========================  ===========================

The full global route of a session routes only the nets without wires: after
20 nets lost their wires it gave guides to those 20 and to no other net.

What the markers are
--------------------

Of the 232 markers after the second pass on the router's own database, 222
are spacing markers on M1 (109) and M2 (113) between VDD or VSS and one of
the 43 nets that carry the clock tree's double-spacing rule, at their pin
connections, for example::

   violation type: Metal Spacing
      srcs: net:VDD net:clknet_0_u_insert_queue.entry\[3\].entry_clk
      bbox = (56.1780, 9.4230) - (56.2140, 9.4410) on Layer M1

The router drew those connections at the default spacing in the base's own
route, which ended with no marker; read back from the database, they are
checked at the rule's spacing. None of them is a fault of the layout (the
base's sign-off passes its routing and DRC checks). The other ten are seven
cut spacing markers on V5 and three M3 spacing markers. The figures are the
same on both databases, so the DEF round trip of the routed repair is not the
cause, and the base was not rebuilt.

The two router stops are at scan enable pins of SDFHx1 cells, whose pin
shape includes an M2 bar, which the kept net reaches on M2. The base has
2,089 pins with an M2 shape that their net reaches on M2, and only these two
stop the router; the stage now takes the named pin's net off and calls the
router again.

ECO A with the wires kept
-------------------------

On the stage's placed database of ECO A (74 cells added, 131 nets with
changed pins, 130 of them to route):

- As the stage first ran (every clock rule kept, 35 and 52 nets around the
  two stop pins taken off as well): 2,169, 1,060, 1,029, 992, 981 markers in
  five passes, with 150 M2, 60 M3 and 102 M4 shorts and the 222 spacing
  markers above; stopped by hand.
- With the double-spacing rule taken off every net for the router: 615, 114,
  85, 49, 45, 44, 39 markers in seven passes. Of the 39, 23 are M2 shorts
  between a kept net and a net of a new cell, and one an M2 short between a
  kept net and the new flop ``u_search.refused_reg``, whose scan enable pin
  has its M2 bar under that net. Kept nets have no guides, so the router may
  not move them.
- As the line above, with guides from the session's global route for the 263
  kept nets that have M1 or M2 wires over a new cell: 1,206, 697, 672, 590,
  then 568 in every further pass, each pass taking seconds. Giving kept nets
  guides made the router worse, as in run e02.

Cause and fix
-------------

Three causes, each read in the markers above:

1. The double-spacing rule of 43 clock nets gives about 220 markers on
   unchanged wires, which the router cannot clear since those nets are not
   routed. The stage takes the rule off every net for its router calls and
   puts it back after them.
2. In its first three passes the router keeps the nets that have wires and
   routes only the others, and it never moves a net without guides. A new
   pin under a kept net's wire therefore stays shorted. The stage cuts its
   first router call at 12 passes, then takes the wires off every signal net
   in the remaining markers, kept or not, and routes them again, at most
   twice.
3. Two scan enable pins stop the router with DRT-1231 on any call; the
   stage routes the named pin's net again and calls the router again.

Not adopted, with the reason:

- One swap method for base and ECO, and an ECO start from the router's own
  database: the markers and the stops are the same on ``5_2_route.odb``.
- Kept wires marked as fixed: the router then keeps its incremental mode in
  every pass, and a fixed net is never moved, so neither the rule's markers
  nor a new pin under a kept wire could be cleared. Not run.
- A router call that takes no worker over kept nets: ``detailed_route`` has
  no such option.

Clock leaves that take a new flop keep their wires: the new flop's clock pin
is routed, as a net of its own, to the nearest sink of its leaf that the base
has, with the leaf's pins and wires out of the router's view, and the new
wires are then appended to the leaf's wire (``flow/lib/eco_apply.tcl``).
