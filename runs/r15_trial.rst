=======================================================
r15: trial of the release 2.1 flow, to detailed routing
=======================================================

.. ---------------------------------------------------------------------------
.. r15_trial.rst : run r15 of bmx, the release 2.1 flow changes on trial
.. ---------------------------------------------------------------------------

1. Run
======

Run r15 tried the flow changes that follow release 2.0 (run r14, commit
83daf56) on r14's netlist, each at the stage it changes, before one
``make signoff`` builds them from a clean checkout. It was built in steps
and is not a sign-off run. The changes answer the review of release 2.0
(design review, section 2) and are listed below with the stage that each
touches.

==============================  ===========================  ===============
Change                          Stage                        Commits
==============================  ===========================  ===============
read data registers fixed at    global placement, routing,   583ee10,
their pins, no diodes from      ECO                          032ca29,
global routes on their nets                                  2226b99
long clock spans split after    clock tree                   b90f5e7,
the tree, far SRAM pin                                       0499dcc
buffers halfway along the
route around the macro
diodes kept by global routing   global routing               9df1738
renamed out of the repair's
series
touch route restarted in a new  ECO, touch                   128856d,
session after DRT-1231, detour                               945140b,
buffers at equal lengths, a                                  6991b09
driver that repair leaves gets
a buffer beside it
==============================  ===========================  ===============

The trial clone (``t15``) took r14's databases from synthesis to scan
insertion, which the stages' content hashes accepted unchanged, and ran
global placement (29 minutes at six threads), the placement stages, the
clock tree with the first form of the split, its repair, global routing
and detailed routing. Its detailed routing routed clean, and the antenna
repair after it then crashed (section 4). A second clone (``p15``) ran
the clock tree again from t15's detailed placement with the buffers of
the far SRAM clock pins placed along the route around the macro, then
global routing, and global and detailed routing again with the fix of
section 4, which routed clean. The touch stage's changes were tried on
copies of r14's ECO database. The ECO and touch stages, the final stage and the sign-off run
were not run on the new layout.

2. Clock tree
=============

In r14 the tree builder took the six clock gates as the sinks of the
root net and split them only once, so the gates of lane 1 and of the
solver, 900 um apart, shared one delay chain aimed at their midpoint.
Its last buffer drove about 1 mm of wire (0.549 ns at the lane 1 gate in
sign-off). The driver of ``clk0`` of lane 1, part 0 stood at the feed and
drove 700 um around the macro alone (0.504 ns). The placement estimates
read 0.36 and 0.26 ns on these nets, and no later stage repairs clock
slew. The global-route estimates read 0.515 to 0.542 ns, close to
sign-off.

A step after the tree now reads every clock tree net at ss on placement
estimates against 0.33 ns (``CLOCK_SLEW_TARGET``, the limit scaled by
r14's ratio of estimate to extraction). A net over it whose driver only
loads its own input net has its loads split into groups no wider than
300 um, each with a ``clkbuf_16`` halfway from the driver's source in
place of the driver, so no stage is added. A far SRAM clock pin's buffer
first went halfway in a straight line (t15), which on t15's placement
left 0.480 ns at ``clk0`` of lane 0, part 0 on global-route estimates,
since that wire runs around the macro. It now goes halfway along the
route around the macro's halo (p15). The figures below are global-route
estimates at ss in ``func``.

==================================  ============  ============  ============
Figure                              r14           t15           p15
==================================  ============  ============  ============
worst clock tree pin (ns)           0.542         0.480         0.376 (port
                                                                net)
the four pins of r14's sign-off     0.515 to      0.118 to      0.123 to
(ns)                                0.542         0.379         0.207
clock tree pins over 0.40 ns        6             1             0
register skew, ``clk`` (ns)         0.585         0.820         0.787
setup, worst (ns)                   -0.399        -0.304        -0.518
hold, worst (ns)                    -0.023        +0.029        +0.015
==================================  ============  ============  ============

The register skew grows because the gates of lane 1 and the solver no
longer sit behind the slow wire, and their registers now arrive 0.16 to
0.29 ns earlier. The worst setup in p15 is the SRAM read of lane 1, part
0, whose access arc reads 8.120 ns against 7.390 ns in t15: the global
route of one read data net runs far past its pins, and the detailed
routes of these nets stayed within 33 um of their pins in r14. In r14 the
worst read went from -0.399 ns at global routing to +0.087 ns in
sign-off. In a first trial of the split on r14's placement, the macros'
high pulse at ``clk0`` of lane 1, part 0, the worst pin of that check,
read 0.144 ns more than in r14 on the same estimates. The extracted
figures and the pulse slack come from the next whole run.

3. Read data nets
=================

``make sram_read_nets`` reports every SRAM read data net at ss on the
sign-off parasitics. On r14, the 192 nets in use carry 2.76 to 18.49 fF
(median 3.54 fF) and their pins 1.109 to 1.673 ns. Every load lies within
the views' load index of 2 to 30 fF, and the slew at each register is
below the slew at its pin, so the table does not extrapolate and the wire
does not degrade the edge. The causes are listed below.

====================================  =====  ==============  ===============
Group                                 Nets   Mean load (fF)  Mean slew (ns)
====================================  =====  ==============  ===============
with antenna diodes (19 on 9 nets)    9      6.88            1.436
register moved 4 um or more after     53     3.81            1.252
global placement
the rest                              130    3.45            1.203
====================================  =====  ==============  ===============

The worst pin, ``dout1[14]`` of lane 1, part 1, carries 11 diodes and
18.5 fF, and 1.673 ns is its fall transition between 1.361 ns at 12 fF
and 2.333 ns at 30 fF. Every diode came from the repair on global routes
that ran 31 to 260 um beyond their pins, and detailed placement moved
every register 0.6 to 10 um from where global placement put it.

Each register is now placed with its D pin in its pin's column, in the
nearest row outside the halo with room for the widest approved size of
its cell, and fixed there. Global routing takes the repair's diodes off
these nets again, and the detailed routing stage repairs what their real
wires need. In a trial on r14's placement no register moved from global
placement to global routing, the pin to D distance fell from 11.9 to
10.3 um on average, and the estimated loads after global routing went
from 2.83 to 18.02 fF to 2.82 to 4.25 fF. In t15 the 192 registers lay
10.3 um from their pins on average, and global routing took 2 diodes
off. The slew stays over the limit
at every load, since a register at its pin still leaves about 2.8 fF and
1.11 ns at ss, so this third attempt lowers the figure and does not
close it.

4. Antenna repair after detailed routing
========================================

In t15 detailed routing ended with 0 markers and 43 nets over the
antenna rule, and ``repair_antennas`` then crashed with signal 11 in
``setDiodeLoc``. The same crash came on a database saved after detailed
routing, with the fixed registers set back to placed and with the macro
given a site. The database held 1,457 diodes named ``ANTENNA_1`` to
``ANTENNA_1459``, two of which global routing had taken off the read
data nets. With the kept diodes renamed out of that series, the repair
on the same database inserted 261 diodes and left no violation. Global
routing now renames them (9df1738). In r14 detailed routing left no
antenna violation, so that repair never ran. In p15, global routing took
10 diodes off the read data nets and renamed the 1,446 it kept. Its
detailed routing ended with 0 markers and 98 antenna violations, the
repair inserted 333 diodes and routed clean again, and a second round
put 2 diodes on the one net left, without a crash.
The stage ended with 0 markers, no antenna violation and no diode on the
read data nets, in 49 minutes at twelve threads (39 in r14).

5. Touch stage
==============

In r13 and r14 the touch stage's route stopped with ``DRT-1231`` on
``u_binner.bin_valid[37]_reg/RESET_B``. No cell that the stage adds or
moves lies within 500 um of that pin, and its wires are as in the input.
The retry in the same session started from the stopped route, routed the
whole design again and ended at 171 markers. The stage now runs itself
again from its input in a new session, with the wires over the named
pins' cells removed. The nine data pins still over the limit after that
came from two causes. Two nets driven by ``sdfxtp_4``, the largest size
of that flop, were under repair's 200 um rule on their Steiner trees and
routed 521 and 552 um, so repair added nothing, and detour buffers at a
route's far point left the driver's span too long. Such a driver now
drives a ``buf_8`` beside it, and detour buffers divide the route into
equal lengths. The trial on a copy of r14's ECO database is listed below.

==========================================  ===============  ===============
Figure, stage's extraction at ss            r14 touch        trial
==========================================  ===============  ===============
routing markers                             171 (input       0
                                            handed on)
data pins over 0.5 ns, not on read data     16               0 (worst
nets                                                         0.479 ns)
clock pins over 0.5 ns                      5                5 (r14's tree)
setup / hold (ns)                           +0.087 / +0.043  +0.088 / +0.043
time (min)                                  61 at 12         43 at 4
                                            threads          threads
==========================================  ===============  ===============

The trial ran commit 945140b. Commit 6991b09 joins a route's pieces
where they meet on a pin before it is measured, and was checked on r14's
databases through the ECO round's buffering, not routed. ``DRT-1231``
still costs one restart of about 20 minutes.

6. SRAM input checks and capture hold
=====================================

``make sram_read_report`` now gives the worst slack on each group of the
macros' input pins against the view's own check value. On r14's layout
with its sign-off parasitics, the least setup slack at ss is +6.177 ns
(``csb1``), 60 times the view's 0.103 ns, so no deck simulated it. The
least hold slack at ff is +0.059 ns (``din0``), which rests on the kit's
typical hold of -0.056 ns (plan, section 11.2).

The capture hold check gave 0.842, 0.882 and 0.880 ns on r14 against
STA's +1.137, +0.968 and +0.916 ns on the same registers. The terms of
each are listed below at ss for ``u_binner.capture_q[13]_reg``.

===================================  ============  ==============  ===========
Term (ns)                            STA           check before    check now
===================================  ============  ==============  ===========
macro ``clk1``, earliest             4.263         4.263           4.263
output hold on the rising edge       0.900         1.000           0.900
                                     (derated)
register clock, latest               4.778         4.778           4.778
hold uncertainty                     0.050         \-              0.050
shared clock path credit             -0.424        \-              \-
register hold                        -0.378 (its   -0.357 (worse   -0.357
                                     data edge)    edge)
margin                               +1.137        0.842           0.692
===================================  ============  ==============  ===========

The check left out the SDC's 10% early derate on the macro and the hold
uncertainty, which made it 0.150 ns more optimistic than STA on those two
terms, and it leaves out the credit for the shared clock path and takes
the worse data edge, which make it more pessimistic. It now takes the
derate and the uncertainty from the SDC as it is read, so that it lies
under STA's slack by the credit and the edge alone: 0.692, 0.732 and
0.730 ns on r14 at ss, tt and ff, against credits of 0.424, 0.236 and
0.156 ns. It stays in ``make signoff`` beside STA.

7. Not run
==========

The ECO, touch and final stages, the stream and the sign-off run did not
run on the new layout, so every figure above is an estimate from the
stage named, on r14's layout, or on a copy of r14's databases. The
extracted slew of the clock tree and of the read data nets, the macros'
high pulse slack and the port skew with the new tree come from the next
whole run. The SRAM views rest on the reduced-array decks, whose wrong
reads at ss the whole array repeats (run s04).
