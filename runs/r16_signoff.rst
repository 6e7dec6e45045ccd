==========================================================
r16: release 2.1 in one make signoff from a clean checkout
==========================================================

.. ---------------------------------------------------------------------------
.. r16_signoff.rst : run r16 of bmx, release 2.1 from a clean checkout
.. ---------------------------------------------------------------------------

1. Run
======

``make signoff`` ran in a fresh clone (``/work/r16``) of commit aef53b5
with an empty build folder, at six threads a stage, twelve for detailed
routing and the ECO and touch stages, and twelve jobs for the sign-off
run. It started at 09:28 and ran without a stop through every stage, the
whole sign-off run and the own checks, which ended at 14:18 (4 h 50 min).
No stage was run twice and nothing was done by hand in the clone. The
commit holds every flow change of run r15 (runs/r15_trial.rst, section 1)
and the two of r14's run record (d8fd17b, 050029c). Each stage's time, up
to its database, is listed below.

=========================  ==========  ======================================
Stage                      Time (s)    Note
=========================  ==========  ======================================
cells, views, synthesis    167         approved cell list, macro views,
                                       synthesis
floorplan to scan          30          floorplan, grid, taps, scan insertion
global placement           1,688       timing-driven, 192 read data
                                       registers fixed at their pins
stitch, repair, detail     168
clock tree                 769         six buffers on long spans, far SRAM
                                       pin buffers along the macro
clock tree repair          99
global routing             920         10 diodes taken off the read data
                                       nets
detailed routing           3,159       0 markers, 0 antenna violations, no
                                       diode on the read data nets
ECO                        3,316       one round, the whole design routed
                                       again, 0 markers
touch                      2,306       two restarts after ``DRT-1231``,
                                       then 0 markers
final and stream           93
sign-off run               2,773       ``signoff run signoff/bmx.toml -j 12
                                       --out build/signoff/full``
own checks                 1,909       ``make own_checks``, called by the
                                       same command
=========================  ==========  ======================================

Up to and with the clock tree repair the databases equal those of r15's
clone ``p15`` byte for byte, and so do the global and detailed routing
databases, which p15 built with the same threads. The ECO and touch
stages were tried on p15's routed database beside this run, at eight and
three threads, and gave the figures that r16 then gave at twelve
(setup, hold and slew pins after each stage, and the same two restarts
in the touch stage). The
figures of each stage are listed below against r14.

===============================  ===================  ===================
Figure                           r14                  r16
===============================  ===================  ===================
global placement, setup (ns)     +0.232               +0.232
repair, setup (ns)               +0.217               +0.217
clock tree repair, setup, hold   +0.060, +0.041       +0.060, +0.044
(ns)
global routing, setup, hold      -0.399, -0.023       -0.518, +0.015
(ns), estimates
global route wire length (um)    4,680,794            4,670,154
detailed routing, vias           639,391              639,815
ECO input, setup, hold (ns)      +0.089, -0.001       +0.076, -0.000
ECO output, setup, hold (ns)     +0.087, +0.043       +0.073, +0.047
ECO, slew pins at ss             621 -> 451 data,     586 -> 420 data,
                                 3 -> 5 clock         0 -> 0 clock
touch                            171 markers, input   0 markers, 420 ->
                                 handed on            416 data pins,
                                                      setup +0.073, hold
                                                      +0.048 ns
===============================  ===================  ===================

2. Touch stage
==============

The ECO round left two data nets over the limit at ss, ``net43826``
(1,161 um of route, 234 um outside its pins' box) and ``net44047`` (311
um), and the touch stage put two buffers on them at equal lengths of
their routes. Its first route stopped with ``DRT-1231`` on
``u_binner.bin_valid[37]_reg/RESET_B``, as in r13 and r14, and the stage
ran again in a new session with the 43 nets over that cell routed again.
That route stopped with ``DRT-1231`` on ``u_sched.packet_op[3]_reg/RESET_B``,
and the third session, with the 73 nets over both cells routed again,
routed clean after four iterations (387, 24, 36 and 0 markers). One
antenna violation took five diodes and a route of its own, which ended at
0 markers. Both pins are ``RESET_B`` of an ``sdfrbp_1`` in the MX
orientation, whose one access point lies on met1 under the wires of the
nets that cross the cell. The router stopped on such a pin only in an
incremental route: the full routes of the detailed routing and ECO
stages did not stop on them. The two restarts cost about 18 minutes of
the stage's 38.
The stage ended with 0 markers, no antenna violation, and the slew misses
at ss went from 420 to 416, the read data pins alone.

3. Clock tree
=============

The tree now splits long clock spans after it is built and puts the
buffer of a far SRAM clock pin halfway along the route around the macro
(runs/r15_trial.rst, section 2). In r16 the step put six ``clkbuf_16`` on
long spans and left seven nets at 0.358 to 0.399 ns at ss on placement
estimates as built, and the ECO stage found no clock pin over the limit
on its own extraction. The worst clock tree pin at each corner was read
on the sign-off run's parasitics by a short OpenSTA script (1,087 clock
nets, 12,799 pins; the same script on r14 gives r14's sign-off figures),
and the clock figures of the sign-off run are listed below.

=====================================  ===================  ===================
Figure                                 r14                  r16
=====================================  ===================  ===================
worst clock tree pin, ss (ns)          0.549 (lane 1 gate)  0.373 (``clk0`` of
                                                            lane 1, part 0)
worst clock tree pin, tt / ff (ns)     0.344 / 0.244        0.226 / 0.161
clock tree pins over 0.5 ns, ss        4, and a diode       0
macros' high pulse slack, ss / tt /    +0.191 / +0.395 /    +0.220 / +0.372 /
ff (ns)                                +0.471               +0.448
clock-pin slew, tt (ps)                132.9                129.2
register skew, ``clk``, ss (ns)        0.686                0.800
port register skew, ss, func / shift   0.380 / 0.437        0.377 / 0.429
(ns)
mean register arrival, ``clk``, ss     4.276                4.223
(ns)
=====================================  ===================  ===================

No clock tree pin is over 0.5 ns at any corner, and the pulse slack at ss
is 0.029 ns better than r14's, at the same pin. At tt and ff it is 0.023
ns less, with more than 0.37 ns left. The register skew rose by 0.114
ns, as the global-route estimates of r15 showed: the registers behind
the gates of lane 1 and the solver no longer sit behind the slow wire
and arrive earlier. Setup and hold absorb it (section 5), and the
port register skew fell.

4. Read data nets
=================

``make sram_read_nets`` ran in the own checks on the sign-off run's
parasitics at ss. Every register stayed where global placement fixed it
(0.0 um moved), no diode sits on the 192 nets in use, and each net runs
7 to 15 um from its pin on met2 to met4 with four vias. The figures are
listed below against r14.

===================================  ======================  ======================
Figure, ss                           r14                     r16
===================================  ======================  ======================
load (fF)                            2.76 to 18.49 (median   2.58 to 4.78 (median
                                     3.54)                   3.32)
pin slew (ns)                        1.109 to 1.673          1.085 to 1.385 (median
                                                             1.185)
nets with antenna diodes             9 (19 diodes)           0
registers moved after global         192, 0.6 to 10 um       0
placement
loads outside the views' index       0                       0
===================================  ======================  ======================

The worst pin, ``dout1[14]`` of lane 1, part 0, rises in 1.385 ns into
4.78 fF through 14.8 um of wire, and its register sees 1.039 ns. The
lightest net, 2.58 fF, still gives 1.085 ns, since the macro's own edge
is 1.0 ns or more at every load in the decks. This third attempt brings
every net to the register at its pin and the shortest route, and the
slew stays open at every corner (416 pins).

5. Sign-off
===========

The sign-off run gave SIGNOFF OPEN with 29 checks passed; frozen,
rebuilt, levels and faults were not applicable. Electrical is open on
its six slew items, one for each mode and corner, which signoff/pending
lists: 416 pins over the SDC's 0.5 ns at every corner, which are the 224
``dout1`` pins of the seven macros and the 192 capture register inputs
on those nets. No other pin is over at any corner, and no diode sits on
those nets. The record check passed 17 of 17 against r11's figures. The
main figures are listed below against r14.

================================  ======================  ======================
Figure                            r14                     r16
================================  ======================  ======================
verdict                           OPEN, 29 passed,        OPEN, 29 passed,
                                  electrical open         electrical open
setup, worst (ns)                 +0.087 (func, ss, SRAM  +0.073 (func, ss, SRAM
                                  read of lane 1, part    read of lane 1, part
                                  1)                      1)
hold, worst (ns)                  +0.043 (register hold   +0.046 (``apb_pwdata``
                                  at ff, both modes)      input at ff, both
                                                          modes)
slew pins over, ss / tt / ff      456 / 435 / 435         416 / 416 / 416
worst slew, ss / tt / ff (ns)     1.673 / 0.967 / 0.764   1.385 / 0.959 / 0.764
worst read data pin load, ss      18.49                   4.35 (tt 4.64)
(fF)
power, tt (mW)                    131.9 (68.3 macros)     131.9 (68.3 macros)
IR drop (mV)                      0.881 VPWR, 0.902 VGND  0.881 VPWR, 0.902 VGND
cell area (um2)                   847,838                 848,765
placed cells                      85,488                  85,609
wire length (mm)                  3,422                   3,424
vias                              640,510                 640,842
DRC, LVS, antenna, routing        clean                   clean
record                            17 of 17                17 of 17, against r11's
                                                          figures
================================  ======================  ======================

The worst setup path is the SRAM read of lane 1, part 1, as in r14, now
on ``dout1[2]`` (section 6). DRC took 2,990 s, the longest check.

6. SRAM read, macro inputs and capture hold
===========================================

``make sram_read_report`` ran in the own checks with the sign-off run's
parasitics and the per-corner views. Its pass over the falling-edge
window, which is what sign-off times, gives the read setup slack at ss
listed below against r14.

===================  ================  ================
Macro                r14, ss (ns)      r16, ss (ns)
===================  ================  ================
lane 0, part 0       +0.203            +0.443
lane 0, part 1       +0.504            +0.490
lane 0, part 2       +0.209            +0.219
lane 1, part 0       +0.332            +0.296
lane 1, part 1       +0.087            +0.073
lane 1, part 2       +0.301            +0.265
binner               +0.425            +0.444
===================  ================  ================

The worst read loses 0.014 ns and lane 0, part 0 gains 0.240 ns. The
macros' clock pins now arrive 0.291 ns after the registers' mean at ss,
against 0.398 ns in r14 (section 7). The pass from the latest falling edge gives +0.060 ns on lane 1, part 1, and
the high pulse from the earliest edge 0.191 ns. At tt the read has 3.51
to 3.74 ns of slack and at ff 4.98 to 5.13 ns.

On the macros' input pins, the least setup slack at ss is +6.608 ns
(``csb1``), against the view's 0.103 ns, and the least hold slack at ff
is +0.077 ns (``din0[31]`` of lane 1, part 0), against the kit's typical
hold of -0.056 ns (r14: +6.177 and +0.059 ns). No deck simulated either
(plan, section 11.2).

The capture hold check gave 0.694, 0.734 and 0.732 ns at ss, tt and ff
(r14: 0.692, 0.732, 0.730), and STA's window pass +1.125, +0.966 and
+0.912 ns for the worst macro. The check lies under STA by the shared
clock path's credit and the worse data edge, as runs/r15_trial.rst,
section 6, derives, and it stays in ``make signoff``.

7. Own checks
=============

``make own_checks`` ran as the last step of the same command, with no
stage run again, and every check passed. The checks are listed below.

====================  =========================================================
Check                 Result
====================  =========================================================
layout audit          PASS: 404,868 instances, none off the approved list;
                      284 hold buffers, 0.168% of the cell area; 53.13% of
                      the L with taps
scan shift            PASS: 7 chains of 1,259 flops and one of 1,258, each
                      delay equal to its flop count, one lockup latch
four-state            PASS: 2,144 output samples known after reset
hand-off views        written at each corner in a session of its own; read
                      back against the layout with 0 failures at ss, tt and
                      ff; the three SPEF views equal the sign-off run's
                      extraction apart from the date lines
SRAM capture hold     PASS at every corner: worst margin 0.694 ns at ss,
                      0.734 ns at tt, 0.732 ns at ff, against 0.15 ns
SRAM read report      three passes and the input pins, no error (section 6)
SRAM read data nets   192 nets, no diode, no load outside the views' index
                      (section 4)
clock report          ``clk`` at ss arrives at 3.852 to 4.652 ns at the
                      registers (mean 4.223, skew 0.800 ns) and at 4.148 to
                      4.860 ns at the 14 macro clock pins (r14: 4.028 to
                      4.714, and 4.404 to 5.138 ns)
====================  =========================================================

The SRAM address pins reach 46.0 ps at ss with 42 of 112 pins over the
kit's 40 ps, 28.6 ps at tt and 21.1 ps at ff (scripts/sram_pin_slew.tcl on
r16's sign-off parasitics, run by hand after the command; r14: 46.3 ps,
45 pins). The layout picture (runs/layout.png) was drawn from r16's
routed database by the commands of ``make picture``, run by hand in the
same clone after the sign-off run. ``make sram_capture_hold_bad`` ran in
the same clone after the command, and each of its five bad inputs gave
the verdict that it names (one FAIL, four ERROR).

8. Release run
==============

``signoff run signoff/bmx.toml --release -j 3 --out
build/signoff/release`` ran on the same database beside the sign-off run,
at a lowered priority, from 13:01 to 14:13. It gave SIGNOFF FAIL with 29 checks passed and electrical failed, since the release bars take no open item, as in r14.
Release 2.1 is declared on r16 as not signed off.

9. Open items
=============

The rows of signoff/pending carry r16's figures. The six electrical slew
items hold only the SRAM read data nets: 416 pins at every corner, whose
edge is the macro's own (1.0 to 1.5 ns at ss at every load from 2 to 30
fF in the decks), now with each register fixed at its pin and no diode,
after three attempts. The decks behind the views read wrong values at
ss (``sram_read_sense``), which the whole array repeats (run s04), and
the block meets every failing case of the decks (runs/s03_sram_ports.rst),
which STA cannot see. The SRAM address pin slew stays over the kit's 40
ps at ss (``sram_pin_slew``), and the two surviving mutants are
equivalent at the ports.

The touch stage needed two restarts after ``DRT-1231`` on reset pins of
``sdfrbp_1`` cells, and its restart limit is three, so a layout that
names more such pins would hand on its input and leave the stage's slew
fixes out. Why the incremental route loses those access points was not
found. The register skew rose to 0.800 ns at ss and the worst read
setup margin is +0.073 ns, so a later change to the tree must be timed
against both. The SRAM views rest on the reduced-array decks and the
kit's typical figures, so every figure through a macro is an estimate.
