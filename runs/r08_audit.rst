==============================================
r08: layout audit of the release database
==============================================

.. ---------------------------------------------------------------------------
.. r08_audit.rst : approved cell audit of run r08, counts by cell family
.. ---------------------------------------------------------------------------

1. Run
======

``make audit`` ran on the release database of run r08
(build/flow/6_final.odb) as part of ``make signoff``. It checks every
instance against the approved list, the area of the hold buffers and the
utilization over the L. The seven SRAM macros are exempt from the list.

2. The approved list
====================

``scripts/approved_cells.py`` derives the list at build time from the
installed kit, sky130A built by open_pdks 47df117 with sky130_fd_sc_hd
2a8fc29, and keeps a cell only if its LEF and its Liberty at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 all hold it. It approved 336
cells and removed 101, by the rules listed below.

=================================  =======
Rule                               Cells
=================================  =======
low-power-flow cells               34
flops with asynchronous set        16
and-or cells with inverted input   13
four-input NORs                    9
clock-delay buffers                8
delay gates                        6
drive 0                            6
drive 16, except clock buffers     5
drive 12, except clock buffers     2
probe cells                        2
=================================  =======

3. Result
=========

The audit's verdicts are quoted below.

.. code-block:: text

   audit_layout: FAIL cells        405180 instances audited against 336 approved cells, 49 off the list in 1 masters (7 of sky130_sram_1kbyte_1rw1r_32x256_8 exempt)
   audit_layout:           49 sky130_fd_sc_hd__clkinv_16
   audit_layout: PASS hold         399 hold buffers of 1996.9 um2, 0.236% of the standard-cell area (limit under 8%)
   audit_layout:          399 sky130_fd_sc_hd__buf_2
   audit_layout: PASS utilization  53.08% with taps, 51.96% without, over the L core of 4.199 mm2 (limit 70%)

The 49 cells off the list are the clock tree builder's dummy loads
(``clkload*``). The tree stage freed every clock-class cell for the tree
builder, and so freed ``clkinv_16`` too. The stage now applies the list
again after freeing them (flow/cts.tcl), which takes effect from the tree
stage on in the next build.

4. Counts by cell family
========================

The 30 most frequent families are listed below with their instance count
and area. A family is the master name without library prefix and drive.

=====================  ==========  =============
Family                 Instances   Area (um2)
=====================  ==========  =============
fill                      280,129    1,905,980.5
tapvpwrvgnd                37,566       47,002.6
buf                        21,272      126,268.6
nand2                      11,733       44,850.5
sdfxtp                      9,029      240,210.4
nor2                        5,724       25,236.7
o21ai                       4,236       25,509.5
a21oi                       4,081       26,212.6
xnor2                       4,067       56,509.2
mux2                        2,956       33,489.6
xor2                        2,732       35,053.6
diode                       1,590        3,978.8
a22oi                       1,375       12,363.1
inv                         1,236        5,172.5
nand3                       1,163        6,588.8
clkbuf                      1,134       26,691.8
sdfrbp                      1,042       36,771.5
nand4                         854        6,713.9
mux2i                         848       10,767.8
a22o                          844        7,394.6
nor3                          834        8,419.3
nand2b                        829        5,266.3
maj3                          777        7,988.9
nor2b                         750        5,412.7
and2                          743        4,672.0
a31oi                         713        6,882.9
a222oi                        507        5,074.9
a21o                          497        3,747.3
and3                          484        3,036.7
o21a                          453        3,429.5
other families              4,982    1,397,683.4
=====================  ==========  =============
