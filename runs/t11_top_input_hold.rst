Top run 15: input hold margin, judged at global route
=====================================================

Run c03's top missed hold by 8.0 ps at SS on ``scan_in[5]`` in its own
sign-off and by 14.2 ps in the project's flat timing. Every input budget
counts from the register at the mean clock arrival. The flow picks that
register when it reads the constraints after the clock tree
(``slice_ins_header[45]_reg`` in c03), the sign-off picks it again on the
routed top (``slice_srch_context[15]_reg``, whose clock comes earlier), and
the flat session picks a slice register. The flow's hold repair left the
input paths only its 10 ps margin over its own reference.

Run 15 took c03's placed top through the clock tree and global route again
with the minimum input delays set 25 ps lower for the repair only
(``flow/umq_top/post_cts.tcl``). The sign-off and the flat session still read
the constraints as written; the flow's own reports from the clock tree on
read hold against the tighter delays.

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
       final |       0 |       9 |            0 |    +0.1% | -11.653 | -47.302 | resp_status[0]_reg/D
   global route report_worst_slack      worst slack max 35.23

==========================================  ===========  ===========
Figure at global route                      c03          run 15
==========================================  ===========  ===========
Setup, flow report                          +36.1 ps     +35.2 ps
Hold, flow report (run 15: tighter inputs)  +10.0 ps     -10.9 ps
Standard cells with fill                    18,358       19,069
==========================================  ===========  ===========

Against the tighter delays the repair ended at -11.7 ps (-47.3 ps in all), on
``resp_status[0]_reg`` behind ``resp_ready``, whose setup budget leaves no
room for more delay. Every input thus keeps at least 13.3 ps of hold over the
flow's reference, against 10 ps in c03; how many reached the full 35 ps was
not counted. The run was not routed or signed off; the next full run judges
it.

.. image:: t11_top_grt.png

The top after global route in run 15.
