====================================================
r03: placement after the RTL fixes, WNS -0.754 ns
====================================================

.. ---------------------------------------------------------------------------
.. r03_placement.rst : placed timing after the first RTL fixes
.. ---------------------------------------------------------------------------

1. Run
======

``make place`` from synthesis to detailed placement on the RTL of commit
afbff64, with ABC mapping for 9 ns, timing-driven global placement that
keeps the synthesis buffers, repair, and detailed placement. The figures
are OpenROAD's placement estimates at ss_100C_1v60 in the ``func`` mode,
with ideal clocks.

2. Figures
==========

The stages gave the following figures.

======================  ==========  ==========  =====================
Stage                   WNS (ns)    TNS (ns)    Note
======================  ==========  ==========  =====================
global placement        -1.132      -60.0       timing-driven
repair                  -0.734      -13.1
detailed placement      -0.754      -13.9       hold -0.436 (ideal)
======================  ==========  ==========  =====================

Before and after the fixes of run r02, by endpoint group:

==============================  ==============  ==============
Endpoint group                  r02 WNS (ns)    r03 WNS (ns)
==============================  ==============  ==============
lane sum register               -1.77           -0.754
binner sum and read data        -5.42           -0.44
basis chain register            -1.15           -0.26
basis product registers         -1.82           met
solver rounding register        -0.96           met
register block read data        -0.86           met
CORDIC stage                    -0.78           met
==============================  ==============  ==============

The synthesized netlist has 65,152 cells, and the placed database 112,854
instances, of which 37,566 are taps and 7 are macros. Utilization over
the L is 45.98% at the floorplan and 50.12% after placement.
``check_floorplan.py`` passes all nine of its checks.

3. Remaining paths
==================

The worst path runs from the lane's registered forward select through the
one-hot mux and the 40-bit add into the sum register::

    g_lane[0].u_lane.select_q[1]_reg/CLK   0.000
    _055956_/X (or4_4)                      1.833
    ...  24 levels of a311o, a2111oi, o211ai ...
    g_lane[0].u_lane.sum[37]_reg/D         12.412   slack -0.754

ABC maps the add as a long chain of and-or cells. The next step is a
carry-select add in the RTL (two 20-bit halves), as the basis and CORDIC
already have, and likewise for the binner's saturating add. The goal of
-0.6 ns at placement (5% of the period) was not met here. Run r04 adds
those adds.

4. Not checked
==============

Hold was not repaired and clocks are ideal, so the hold figure is not
meaningful yet. No clock tree, routing or parasitic extraction was run.
