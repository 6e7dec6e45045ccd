=====================================================
r07: lane datapath placement and data wire repeaters
=====================================================

.. ---------------------------------------------------------------------------
.. r07_lane_placement.rst : causes of the r06 setup miss, placement attempts
.. ---------------------------------------------------------------------------

1. Cause
========

Run r06 missed setup at ss_100C_1v60 by 0.436 ns on six endpoints of lane
1's accumulate add (``base_select_q`` to ``sum[39]``). The path ran
through sixteen ``clkbuf_1`` repeaters, 3.3 ns in all, on the output of the
forwarding mux. Two causes were found in the r06 databases.

The repeaters came from repair. The approved list holds the clock buffers
as ordinary buffers, and repair takes the smallest buffer that meets each
step, which is ``clkbuf_1``. Clock-class cells are now kept out of every
data repair (the flow's setup marks ``clkbuf_*`` and ``clkinv*`` as
dont-use, and only the clock tree stage frees them again).

The mux and the add stand apart because of the select. In r06 the five
``base_select_q`` registers of lane 1 stand at x = 1,359 to 1,409 um,
while ``sum[38]`` and ``sum[39]`` stand at x = 1,733 and 1,752 um, next to
the data pins of the tile part that holds bit 39. The select fans out to
the mux of all 80 bits, which follow the three tile parts over 1.56 mm,
so the muxes gather at the select and their outputs run to the adds. The
lane as a whole also trails from the hub toward its tile, with its cells
spread from x = 1,273 to 1,930 um (10th to 90th percentile) along a tile
row that spans 1,214 to 2,774 um.

2. Attempts at a lane region
============================

A region for each lane was derived by query from the macro positions: the
largest rectangle free of macros beside the lane's three macros, grown
toward the die centre until its rows hold the lane's cells at 25%
utilization. A cell belongs to a lane when its name does (registers) or
when every register, macro and port that its output reaches is the
lane's (gates). This gave 6,205 cells of 58,232 um2 to lane 1, in
(1214, 503) to (2774, 658) um, and 6,280 cells to lane 0, in (545, 1015)
to (1099, 1521) um. Three ways to use the regions were tried on the
placement of r06 and r07, and none was kept.

===  ========================================  ===================================
No.  Use of the regions                        Result
===  ========================================  ===================================
1    fences in global placement, inclusive     the region placers stay at 1.06 and
     and exclusive                             1.10 overflow from the start, and the
                                               top level diverges at iteration 400
                                               (GPL-0307)
2    lane cells moved onto the region after    cells of the hub that stood in the
     global placement, legalized inside an     regions moved up to 649 um, HPWL
     exclusive fence                           +27%, WNS -10.779 ns on CORDIC paths
3    lane cells moved and fixed, the rest      incremental mode skips placed cells
     placed again from where they stand        (GPL-0156); from the placed state the
                                               HPWL rose fourfold and the run was
                                               stopped
===  ========================================  ===================================

Moving a lane as a whole does not change the distance between its select
registers and its adds, so even a working region would not have shortened
the path that failed. The fix that stands is the repair cell choice above,
with the ECO stage on extracted parasitics (runs/r08_signoff.rst).
