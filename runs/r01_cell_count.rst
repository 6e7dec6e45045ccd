===========================================
r01: cell count and the choice of two lanes
===========================================

.. ---------------------------------------------------------------------------
.. r01_cell_count.rst : first synthesis count, LANES decision
.. ---------------------------------------------------------------------------

1. Run
======

The full RTL was synthesized with area-oriented generic mapping onto the
approved cells at two and three lanes. The first count was made on the RTL
of commit c355969 with the same commands that ``flow/count_cells.tcl`` now
holds, and ``make cell_count`` repeats it on later RTL.

2. Result
=========

The counts are listed below, with macros counted apart.

======  ===========================  ==================================
LANES   Cells, RTL of c355969        Cells, ``make cell_count`` at r03
======  ===========================  ==================================
2       50,732                       49,664
3       57,032                       see runs table
======  ===========================  ==================================

Both counts are far above the planned 35,000. The largest units are the
basis generator (19,096 at three lanes), the solver (8,323), the CORDIC
(6,516) and each lane (about 5,700). Every multiplier is pipelined over two
stages, which costs flops and wide registers in every unit.

3. Decision
===========

Two lanes give the count nearer to the planned 35,000, so ``LANES`` is 2
and the block has seven macros. The cost is throughput: a sample at
K = 16 takes 76 cycles with the solver idle and 102 at most while it runs,
against the specification's goals of 51 and 68, which assume three lanes.
Both goals stay open in signoff/pending.
