==================================================
r13: release 2.0 with a 3.7 ns high phase
==================================================

.. ---------------------------------------------------------------------------
.. r13_signoff.rst : run r13 of bmx, the short high phase of the core clock
.. ---------------------------------------------------------------------------

1. Run
======

Run r13 builds the change of the core clock's waveform (plan, section
11.2). The clock is high for 3.7 ns of its 12.5 ns period, with a 0.2 ns
window on the falling edge. Each corner has its own timing view of the
SRAM macro from the decks of run s02, and each ``dout1`` pin in use drives
its capture register alone, placed at the pin. The RTL is unchanged.

``make signoff`` started at 17:04 in a fresh clone (``/work/r13``) of
commit ff6b360 with an empty build folder, at six threads a stage, twelve
for detailed routing and the ECO and touch stages, and twelve jobs for
the sign-off run. It stopped twice on the new nets, and each fix was
pulled into the same clone and ``make signoff`` started again. Stages
whose inputs had not changed were kept by their content hash, so each
restart went on from the stage that stopped. The steps are listed below.

=====  ==============================  ============================================
Time   Event                           Fix
=====  ==============================  ============================================
17:04  start, commit ff6b360
17:48  clock tree repair stops:        36c237f: the clock tree repair frees the
       ``RSZ-3006`` on the net that    SRAM pin buffers before ``repair_design``,
       drives ``sram_pin_buffer_38``,  as global routing already did
       which was ``dont_touch``
17:57  restart from clock tree repair
18:11  global routing stops:           5bc3faf: antenna repair frees the read
       ``ODB-0373``, a diode on a      data nets for its own pass
       read data net, which is
       ``dont_touch``
18:14  restart from global routing
18:16  stopped by hand                 d3eafbb: the ECO and touch stages
                                       reconnect a pin through a procedure that
                                       frees the net, since ``disconnect`` on a
                                       read data net stops with ``ODB-0372``
                                       (found in a trial on the clock tree
                                       database)
18:16  restart from global routing
20:39  touch stage stopped by hand     its input, the ECO stage's database, copied
       after 46 minutes, its route     to ``5_4_touch.odb``, which is what the
       not clean (171 markers after    stage does when its route is not clean,
       64 iterations, then a clean-up  and ``make signoff`` started again from
       pass under way)                 the fill
=====  ==============================  ============================================

The run is therefore a ``make signoff`` in steps, as r11 was, and not one
uninterrupted command. The touch stage was stopped to leave time for the
sign-off run. Its route of the 132 nets that
it changed or uncovered began with 37,600 markers and stood at 171 after
the router's 64 iterations. The stage times are listed below.

=========================  ==========  ======================================
Stage                      Time (s)    Note
=========================  ==========  ======================================
synthesis                  138         with the approved cell list
floorplan to scan          20          floorplan, grid, taps, scan insertion
global placement           1,675       timing-driven, with the capture
                                       registers placed at their pins
stitch, repair, detail     105
clock tree                 659
clock tree repair          99          after the restart at 17:57
global routing             830         after the restart at 18:16
detailed routing           2,198       0 markers, 0 antenna violations
ECO                        2,781       one round, the whole design routed
                                       again, 0 markers
touch                      2,760       stopped by hand, input handed on
final and stream           81
sign-off run               2,611       ``signoff run signoff/bmx.toml -j 12
                                       --out build/signoff/full``
own checks                 1,671
=========================  ==========  ======================================

The stage figures against run r12 are listed below. Placement and the
repair before the tree are better because the read paths no longer run
through long repeater chains. The slew pins at ss include the read data
pins, their registers and their antenna diodes, which the ECO stage
leaves as built.

===============================  ===================  ===================
Figure                           r12                  r13
===============================  ===================  ===================
global placement, setup (ns)     -0.123               +0.232
repair, setup (ns), TNS (ns)     -0.108, -0.321       +0.217, 0
clock tree repair, hold (ns)     +0.042               +0.041
global routing, setup, hold      -0.280, +0.045       -0.399, -0.023
(ns), estimates
global route wire length (um)    4,636,931            4,680,794
detailed routing, vias           635,384              639,391
ECO, setup, hold (ns)            -0.048 -> +0.013,    +0.089 -> +0.087,
                                 -0.002 -> +0.045     -0.001 -> +0.043
ECO, slew pins at ss             130 -> 4 data,       621 -> 451 data,
                                 0 clock              3 -> 5 clock
touch, setup, hold (ns)          +0.015, +0.046       not run to the end
===============================  ===================  ===================

2. SRAM read
============

``make sram_read_report`` gives the read setup and hold per macro on the
routed database with the sign-off run's parasitics and the per-corner
views, and the macros' high pulse, with the falling edge at the latest
and the earliest end of its window. In this run it was started by hand
on the sign-off parasitics while the sign-off run went on, and again by
``make signoff`` among the own checks. The read setup slack at ss is
listed below against run r12, which timed the read on the kit's typical
view with a 50% clock and the capture registers 6 to 10 repeaters away
from the pins.

===================  =============  ================  ================
Macro                r12, ss (ns)   r13, ss, latest   r13, ss,
                                    edge (ns)         earliest edge
                                                      (ns)
===================  =============  ================  ================
lane 0, part 0       +3.760         +0.190            +0.590
lane 0, part 1       +4.778         +0.489            +0.889
lane 0, part 2       +3.935         +0.194            +0.594
lane 1, part 0       +2.482         +0.316            +0.716
lane 1, part 1       +2.427         +0.066            +0.466
lane 1, part 2       +3.508         +0.280            +0.680
binner               +3.128         +0.419            +0.819
===================  =============  ================  ================

The r12 figures rest on a read of 0.34 to 0.48 ns, which the decks put at
6.7 to 6.9 ns, so they were not a margin. Timed on r12's layout with the
new views and a 3.75 ns high phase with a 0.25 ns window (latest falling
edge at 4.0 ns, a trial before the phase was set), the read gave -0.07 to
-2.38 ns at ss, since the repeater chains of up to eight buffers on the
read data nets took up to 3 ns. In r13 every
``dout1`` pin drives its register at the pin, and the worst path
(lane 1, part 1, ``dout1`` to ``capture_q``) takes about 7.4 ns in the
macro with its 10% derate and a few picoseconds of wire, against a
register setup of about 0.5 ns at a 1.0 ns edge. At tt the read has 3.51 to 3.75 ns of
slack and at ff 4.98 to 5.14 ns, from the latest falling edge.

The capture hold is listed below, as STA gives it on the rising-edge
arc, against the project's own capture hold check on the same database.
In r12 STA timed the hold on the falling-edge arc against the rising edge
before the launch, which gave 6.27 to 6.87 ns at ss.

=============  ===================  =======================
Corner         STA, worst macro     Own check, worst
               (ns)                 margin (ns)
=============  ===================  =======================
ss_100C_1v60   +1.128               +0.842
tt_025C_1v80   +0.968               +0.882
ff_n40C_1v95   +0.913               +0.880
=============  ===================  =======================

The two do not give the same margins, so the own check stays in ``make
signoff``. The own check takes the macro's early clock plus the model's
1 ns, less the capture register's late clock and its hold time, and it
takes no credit for the clock path that the macro and the register share
(0.15 to 0.24 ns, which its log names for each macro). STA takes that
credit, derates the 1 ns arc to 0.9 ns and takes the register's hold at
the slow read data edge, which is negative. Both pass with more than
0.8 ns at every corner, against the check's floor of 0.15 ns.

The high pulse at the macro clock pins is listed below. The sign-off run
checks it from the earliest falling edge.

=============  ===================  ===================
Corner         Earliest edge (ns)   Latest edge (ns)
=============  ===================  ===================
ss_100C_1v60   3.158                3.558
tt_025C_1v80   3.384                3.784
ff_n40C_1v95   3.468                3.868
=============  ===================  ===================

The floor is 3.0 ns at every corner, so the tree's duty distortion takes
0.34 ns at ss at most.

3. Sign-off
===========

The sign-off run gave SIGNOFF OPEN with 29 checks passed; frozen,
rebuilt, levels and faults were not applicable. Electrical is open on
its six slew items, one for each mode and corner, which
signoff/pending lists: 435 pins over the SDC's 0.5 ns at every corner,
and 456 at ss. The 435 are the 224 ``dout1`` pins of the seven macros,
the 192 capture register inputs and 19 antenna diodes on those nets. The
other 21 at ss, at 0.504 to 0.574 ns, are 17 data pins that the touch
stage would have buffered and four pins of the clock tree
(``g_lane[1].u_lane_gate.u_gate/CLK`` at 0.549 ns,
``u_solver_gate.u_gate/CLK``, ``delaybuf_1_clk/X`` and
``sram_clock_buffer_6/A``), which no stage repairs after the tree. The
main figures are listed below against r12.

================================  ======================  ======================
Figure                            r12                     r13
================================  ======================  ======================
verdict                           PASS, 30 passed         OPEN, 29 passed,
                                                          electrical open
setup, worst (ns)                 +0.015 (func, ss, lane  +0.087 (func, ss, SRAM
                                  1 select to sum)        read of lane 1, part 1)
hold, worst (ns)                  +0.015 (reset removal   +0.043 (register hold
                                  at ff)                  at ff, both modes)
macro high pulse, ss (ns)         5.095 slack (50%        0.191 slack against
                                  clock, 0.896 floor)     the 3.0 ns floor
slew pins over, ss / tt / ff      0 / 0 / 0               456 / 435 / 435
clock-pin slew, tt (ps)           122.5                   132.9
port skew, ss (ns)                0.241 (func), 0.360     0.380 (func), 0.437
                                  (shift)                 (shift)
clock skew, ss (ns)               0.731                   0.686
power, tt (mW)                    132.7 (68.3 macros)     131.9 (68.3 macros)
IR drop (mV)                      0.882 VPWR, 0.903 VGND  0.881 VPWR, 0.902 VGND
cell area (um2)                   852,287                 847,838
wire length (mm)                  3,405                   3,422
vias                              635,384 routed          640,510
DRC, LVS, antenna, routing        clean                   clean
record                            17 of 17                17 of 17, against r11's
                                                          figures
================================  ======================  ======================

The read paths are the worst setup paths at every corner in func, and
the macros' high pulse is the pulse width check's worst pin, so the
clock change is what STA times closest. The SRAM read report gives 0.021
ns less on the worst read path (+0.066 ns) and 0.033 ns less on the
pulse (+0.158 ns) than the sign-off run. It sets the falling edge's
source latency to one end of the window for both early and late, where
the sign-off run reads the SDC's window, and the cause of the difference
was not looked into further.

4. Own checks
=============

The own checks ran in the same command on the sign-off database, and
every one passed. They are listed below.

====================  =========================================================
Check                 Result
====================  =========================================================
layout audit          PASS: 404,780 instances, none off the approved list;
                      273 hold buffers, 0.161% of the cell area; 53.11% of
                      the L with taps
scan shift            PASS: 7 chains of 1,259 flops and one of 1,258, each
                      delay equal to its flop count, one lockup latch
four-state            PASS: 2,144 output samples known after reset
hand-off views        written at each corner in a session of its own; read
                      back against the layout with 0 failures at ss, tt and
                      ff; the three SPEF views equal the sign-off run's
                      extraction apart from the date
SRAM capture hold     PASS at every corner: worst margin 0.842 ns at ss,
                      0.882 ns at tt, 0.880 ns at ff, against 0.15 ns
SRAM read report      as in section 2, no error
clock report          ``clk`` at ss arrives at 4.028 to 4.714 ns at the
                      registers (mean 4.276, skew 0.686 ns) and at 4.404 to
                      5.138 ns at the 14 macro clock pins
====================  =========================================================

``make picture`` then ran in the same clone with flow/picture.tcl of
commit 969ff15, which frees the read data nets before it removes the
cells (the script of the run's commit stopped with ``ODB-0372``), and
gave runs/layout.png.

5. Release run
==============

``signoff run signoff/bmx.toml --release -j 3 --out
build/signoff/release`` ran on the same database beside the sign-off run,
at a lowered priority. It gave SIGNOFF FAIL with 29 checks passed and electrical failed,
since the release bars take no open item. Release 2.0 is declared on
r13 as not signed off, as release 1.0 was on r08.

6. Open items
=============

The rows of signoff/pending stay open. The six electrical slew items
hold the SRAM read data pins, whose edge is the macro's own, and at ss 21
other pins, which the stopped touch stage and a repair of the clock tree
would address. The decks behind the views read wrong values at ss
(``sram_read_sense``, runs/s02_sram_read_views.rst), which STA cannot
see. The address pins reach 46.3 ps at ss with 45 of 112 pins over the
kit's 40 ps, 28.8 ps at tt and 21.1 ps at ff (scripts/sram_pin_slew.tcl
on the sign-off parasitics). The two surviving mutants are equivalent at
the ports. The run is not one uninterrupted ``make signoff``. That run,
from a clean checkout of the last commit, is the next one, and its touch
stage would either route to the end or hand on its input by itself.
