==================================================
r12: make signoff from a clean checkout
==================================================

.. ---------------------------------------------------------------------------
.. r12_signoff.rst : run r12 of bmx, one make signoff from a clean checkout
.. ---------------------------------------------------------------------------

1. Run
======

``make signoff`` ran once, without a stop, in a fresh clone
(``/work/r12``) of commit 2c8ee34 with an empty build folder, at six
threads a stage, twelve for detailed routing and the ECO and touch
stages, and twelve jobs for the sign-off run. It started at 08:16 and
ended at 12:17 with status 0, after 4 h 0 min. Each stage's time, up
to the last line of its log, is given below.

=========================  ==========  ======================================
Stage                      Time (s)    Note
=========================  ==========  ======================================
synthesis                  114         with the approved cell list
floorplan to scan          20          floorplan, grid, taps, scan insertion
global placement           1,435       timing-driven
stitch, repair, detail     138
clock tree and repair      690
global routing             869
detailed routing           2,523       0 markers, 0 antenna violations
ECO                        2,991       one round, the whole design routed
                                       again
touch                      930
final and stream           99
sign-off run               3,215       ``signoff run signoff/bmx.toml -j 12
                                       --out build/signoff/full``
own checks                 1,404
=========================  ==========  ======================================

Commit 2c8ee34 carries every change of r11's steps (runs/r11_signoff.rst,
section 1), and after them commit b997af3, which changes comments in the
Makefile and flow/eco.tcl and one message of the ECO stage. Every stage
gave r11's figures to the last digit, as the table below shows.

===============================  ===================  ===================
Figure                           r11                  r12
===============================  ===================  ===================
global placement, setup (ns)     -0.123               -0.123
repair, setup (ns), TNS (ns)     -0.108, -0.321       -0.108, -0.321
clock tree repair, hold (ns)     +0.042               +0.042
detailed routing, vias           635,384              635,384
ECO, slew pins at ss             130 -> 4             130 -> 4
ECO, setup, hold (ns)            +0.013, +0.045       +0.013, +0.045
touch, slew pins at ss           4 -> 0               4 -> 0
touch, setup, hold (ns)          +0.015, +0.046       +0.015, +0.046
===============================  ===================  ===================

2. Sign-off
===========

The sign-off run gave SIGNOFF PASS with 30 checks passed; frozen,
rebuilt, levels and faults were not applicable. Its 89 figures equal
r11's, apart from the RTL simulation time, and the record check passed
17 of 17 items, each figure equal to the one recorded on r11 in
runs/signoff.csv. The main figures are listed below.

================================  ==================================
Figure                            r12
================================  ==================================
setup, worst (ns)                 +0.015 (func, ss, lane 1
                                  ``base_select_q[0]`` to ``sum[78]``)
hold, worst (ns)                  +0.015 (reset removal at ff, both
                                  modes)
slew, capacitance, fanout         no pin over at any corner
clock-pin slew, tt (ps)           122.5
port skew, ss (ns)                0.241 (func), 0.360 (shift)
clock skew, ss (ns)               0.731
power, tt (mW)                    132.7 (68.3 in the macros)
IR drop (mV)                      0.882 VPWR, 0.903 VGND
cell area (um2)                   852,287
wire length (mm)                  3,405
DRC, LVS, antenna, routing        clean
================================  ==================================

3. Own checks
=============

The own checks ran in the same command on the signed-off database, and
every one passed with r11's figures (their logs equal r11's apart from
times and paths). They are listed below.

====================  =========================================================
Check                 Result
====================  =========================================================
layout audit          PASS: 406,333 instances, none off the approved list;
                      147 hold buffers, 0.086% of the cell area
scan shift            PASS: 7 chains of 1,259 flops and one of 1,258, each
                      delay equal to its flop count, one lockup latch
four-state            PASS: 2,144 output samples known after reset
hand-off views        written at each corner in a session of its own; read
                      back against the layout with 0 failures at ss, tt and
                      ff; the three SPEF views equal the sign-off run's
                      extraction apart from the date
SRAM capture hold     PASS at every corner: worst margin 0.626 ns at ss,
                      0.761 ns at tt, 0.832 ns at ff, against 0.15 ns
clock report          ``clk`` at ss arrives at 3.824 to 4.555 ns at the
                      registers (mean 4.192, skew 0.731 ns) and at 4.050 to
                      4.721 ns at the 14 macro clock pins
====================  =========================================================

``make picture`` then ran in the same clone, and its picture equals
runs/layout.png byte for byte.

4. Release run
==============

``signoff run signoff/bmx.toml --release -j 3 --out
build/signoff/release`` ran on the same database beside the sign-off run,
from 11:02 to 12:15 at a lowered priority. It gave SIGNOFF PASS with the
same 30 checks passed and the same items, so release 1.1 is declared on
r12. Its layout and the views that ``make signoff`` built from it are the
released ones, and the integration datasheet gives their figures.

5. Open items
=============

The own rows of signoff/pending stay, none of them a sign-off item. The
SRAM address pins reach 46.3 ps at ss with 45 of 112 pins over the kit's
40 ps, 28.8 ps at tt and 21.2 ps at ff (scripts/sram_pin_slew.tcl on the
sign-off parasitics of r12). The SRAM read access at ss stays an
estimate, with its fix designed and not built, and the two mutants that
survive are equivalent at the ports. Setup is met by 0.015 ns at ss, so
a later change to the ECO round has little room. The band above lane 1's
tiles, whose full horizontal layers detour the nets that the ECO and
touch stages buffer, is left as it is placed.
