====================================================
r04: placement with carry-select adds, WNS -0.494 ns
====================================================

.. ---------------------------------------------------------------------------
.. r04_placement.rst : placed timing after the carry-select adds
.. ---------------------------------------------------------------------------

1. Run
======

``make place`` on commit 1f377f1, which adds carry-select adds behind the
forwarding mux of the lanes and the binner to the RTL of run r03. Settings
and flow are those of r03. The figures are OpenROAD's placement estimates
at ss_100C_1v60 in ``func`` with ideal clocks, on the typical-only SRAM
model, so they are estimates.

2. Figures
==========

The stages gave the following figures, against those of r03.

======================  ===================  ===================
Stage                   r03 WNS, TNS (ns)    r04 WNS, TNS (ns)
======================  ===================  ===================
global placement        -1.132, -60.0        -1.404, -35.1
repair                  -0.734, -13.1        -0.488, -1.06
detailed placement      -0.754, -13.9        -0.494, -1.10
======================  ===================  ===================

The worst endpoints after detailed placement are listed below.

==============================  ==========  ===========
Endpoint group                  Endpoints   WNS (ns)
==============================  ==========  ===========
solver product carry register   1           -0.494
lane sum register               6           -0.225
basis chain register            1           -0.011
==============================  ==========  ===========

The lane's sum stage improved from -0.754 to -0.225 ns and the binner's
from -0.44 ns to met. WNS is 4.0% of the period, within the goal of 5% at
placement. The synthesized netlist has 65,228 cells, the placed database
113,078 instances with 37,566 taps. Utilization over the L is 46.01% at
the floorplan and 50.22% after placement, and ``check_floorplan.py``
passes all nine checks.

3. Not checked
==============

Hold is not repaired and clocks are ideal (hold estimate -0.413 ns). No
clock tree, routing or extraction was run, so the remaining 0.494 ns is
left to repair after the clock tree.
