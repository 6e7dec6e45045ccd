=============================================
r10: placement density and the hub neck
=============================================

.. ---------------------------------------------------------------------------
.. r10_placement_density.rst : global placement at three target densities
.. ---------------------------------------------------------------------------

1. Question
===========

In r09 the global router needed 33 extra rip-up iterations (16 in r08) and
sent about 450 nets up to 5 mm around the neck between the hub and lane 1,
which left 478 pins over the 0.5 ns transition at ss on the extracted
layout. The placer had packed lane 1's logic into the hub at the target
density of 0.60, while the band above lane 1's tiles stayed empty
(runs/r09_signoff.rst). Global placement reports 31.25% utilization of
the core, so a lower target spreads the cells over more of the L.

2. Method
=========

The global placement stage (flow/global.tcl, timing-driven) was run again
on r09's scan database (``2_4_scan.odb``) at the target densities 0.45
and 0.50, three threads each, and compared with r09's own stage at 0.60.
On each placement a probe ran the flow's global routing with the flow's
layer adjustments, five rip-up iterations and ``-allow_congestion``, and
counted the overflow that remained, the nets whose guides run longer than
three times their pin span plus 200 um, and the placement stage's slack
(placement estimates, ss, ``func``). The probe is not part of the flow;
its figures compare placements and do not predict the routed layout.

3. Results
==========

=======  =============  =========  ===================================  ========
Target   Density after  WNS at     Overflow after five iterations       Detoured
density  timing-driven  placement  (met1 / met2 / met3 / met4 = total)  nets
         updates        (ns)
=======  =============  =========  ===================================  ========
0.60     0.656          -0.022     668 / 521 / 692 / 126 = 2,007        596
(r09)
0.50     0.565          +0.145     173 / 250 / 161 / 78 = 662           695
0.45     0.514          -0.350     275 / 189 / 75 / 59 = 598            692
=======  =============  =========  ===================================  ========

At 0.50 and 0.45 a third of r09's overflow is left after five
iterations; the detour count is higher at this point because r09's
placement still had three times as many overflowing edges to clear, which
its later iterations did by detours. 0.45 lost 0.50 ns of slack against
0.50, so the flow's target is now 0.50 (Makefile, ``PLACE_DENSITY``).
Its effect on the routed layout is judged by the next full run.
