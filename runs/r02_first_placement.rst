=================================================
r02: first placement, stalled repair and paths
=================================================

.. ---------------------------------------------------------------------------
.. r02_first_placement.rst : first placed timing and its causes
.. ---------------------------------------------------------------------------

1. Run
======

The flow's stage scripts were run by hand on the netlist of the flow's
first synthesis, made from the RTL between commits c355969 and de87217
(65,611 cells with ABC mapping at 12.5 ns). Two attempts were made.

2. Stalled repair
=================

The flow first removed the synthesis buffers before timing-driven global
placement. ``repair_design`` then sat at its first iteration for more than
20 minutes, three times, in OpenSTA's parasitic reduction::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     64528

Removing the buffers had left nets of up to 2,030 loads. With the
synthesis buffers kept (largest signal fanout 16, the reset 993), the same
netlist placed in 8 minutes and ``repair_design`` finished in about 12.
The flow's global placement no longer removes buffers.

3. Placed timing
================

After non-timing-driven global placement, repair and detailed placement,
the slow-corner figures at the placement estimate were as follows.

=====================  ==========
Figure                 Value
=====================  ==========
setup WNS, func        -5.418 ns
setup TNS, func        -275.2 ns
hold WNS, estimate     -0.444 ns
utilization over L     46.0%
=====================  ==========

The failing endpoints grouped by unit, worst first:

======================================  =========  ======================================
Endpoint group                          WNS (ns)   Cause
======================================  =========  ======================================
binner read data and sum                -5.42      forwarding compare and priority mux
                                                   ahead of the saturating add, and a
                                                   chain of 60 repair buffers
lane sum register                       -1.77      forwarding compare, mux and 40-bit add
basis product registers                 -1.82      order select, partial products, add
basis chain register                    -1.15      final add, round, shift, saturate
solver rounding register                -0.96      64-bit ripple increment
register block read data                -0.86      address decode and read mux
CORDIC stage                            -0.78      20-bit add with the sign decision
======================================  =========  ======================================

4. Fixes that followed
======================

Each cause was fixed in the RTL in commits 918029d, 6531b47 and the
following one: forwarding compares registered a stage ahead (lanes,
binner), the chain's select moved a stage earlier with carry-save partial
products and written-out prefix adders (basis, CORDIC), the solver's
product and rounding adds split, and the register block's address decode
registered. ABC now maps for 9 ns. Run r03 measures the result.
