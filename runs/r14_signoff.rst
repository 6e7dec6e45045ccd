==========================================================
r14: release 2.0 in one make signoff from a clean checkout
==========================================================

.. ---------------------------------------------------------------------------
.. r14_signoff.rst : run r14 of bmx, one make signoff from a clean checkout
.. ---------------------------------------------------------------------------

1. Run
======

``make signoff`` ran in a fresh clone (``/work/r14``) of commit 83daf56
with an empty build folder, at six threads a stage, twelve for detailed
routing and the ECO and touch stages, and twelve jobs for the sign-off
run. It started at 22:08 and ran without a stop through every stage and
the whole sign-off run, which ended at 02:32 (4 h 24 min). The command
then began its own checks in a second make, which ran the touch stage
again: the stage had handed on its input with ``file copy``, which keeps
the input's date, so its output looked older than the stage's stamp. That
second touch was stopped by hand at 02:37, after five minutes, and make
deleted the stage's output as it stopped. The output was put back as a
copy of the ECO stage's database, which is what the stage had written
(the two files had compared equal byte for byte before the stop), and
``make own_checks`` ran by hand in the same clone from 02:38, with no
stage run again (section 4). The fix is commit d8fd17b. The touch
figures below were read from the stage's log before the second touch
wrote over it. A trial of the touch stage on r13's database and a CI run
shared the machine with the first 45 minutes of the run. Each stage's
time, up to the last line of its log, is given below.

=========================  ==========  ======================================
Stage                      Time (s)    Note
=========================  ==========  ======================================
cells, views, synthesis    158         approved cell list, macro views,
                                       synthesis
floorplan to scan          32          floorplan, grid, taps, scan insertion
global placement           1,773       timing-driven, with the capture
                                       registers placed at their pins
stitch, repair, detail     161
clock tree                 746
clock tree repair          114
global routing             899
detailed routing           2,351       0 markers, 0 antenna violations
ECO                        2,922       one round, the whole design routed
                                       again, 0 markers
touch                      3,646       route not clean (171 markers), input
                                       handed on by the stage
final and stream           80
sign-off run               2,949       ``signoff run signoff/bmx.toml -j 12
                                       --out build/signoff/full``
own checks                 1,910       ``make own_checks`` by hand, beside
                                       the release run and a CI run
=========================  ==========  ======================================

Commit 83daf56 is run r13's last commit (d3eafbb) with the commits that
followed it, which change only documents, the layout picture script and
the pending rows, and one flow change: the touch stage bounds its route
at the router's iteration 8 (nine iterations, ``-droute_end_iter 8``) and
one clean-up pass, and hands on
its input if the route is not clean then. In r13 that stage was stopped
by hand after 46 minutes. Every stage up to and with the ECO stage gave r13's
figures to the last digit, as the table below shows.

===============================  ===================  ===================
Figure                           r13                  r14
===============================  ===================  ===================
global placement, setup (ns)     +0.232               +0.232
repair, setup (ns), TNS (ns)     +0.217, 0            +0.217, 0
clock tree repair, setup, hold   +0.060, +0.041       +0.060, +0.041
(ns)
global routing, setup, hold      -0.399, -0.023       -0.399, -0.023
(ns), estimates
global route wire length (um)    4,680,794            4,680,794
detailed routing, vias           639,391              639,391
ECO, setup, hold (ns)            +0.089 -> +0.087,    +0.089 -> +0.087,
                                 -0.001 -> +0.043     -0.001 -> +0.043
ECO, slew pins at ss             621 -> 451 data,     621 -> 451 data,
                                 3 -> 5 clock         3 -> 5 clock
touch                            171 markers after    171 markers, input
                                 64 iterations,       handed on by the
                                 stopped by hand in   stage
                                 its clean-up pass
===============================  ===================  ===================

The touch stage met the same stop as in r13. After its buffers and
legalization, its first detailed route stopped with ``DRT-1231`` on
``u_binner.bin_valid[37]_reg/RESET_B``, and the stage routed the nets
over that cell again and ran the route a second time. That second route
began with 37,600 markers and took about six minutes an iteration, as a
route of the whole design does, where the first had reached half of its
first iteration in 37 seconds. Under the new bound the route stood at
171 markers after its ninth iteration (148 shorts and 23 spacing in the
stage's last report, as in r13's),
and at 171 again after its clean-up pass, which routed 605 nets again.
The stage then found antenna violations on 10 nets, repaired them and
routed once more under the same bound (16 minutes), and ended with 171
markers and no antenna violation. The stage then handed on its input,
the ECO stage's database, by itself, so the 17 data pins over the slew
limit at ss that its buffers address stay, as in r13.

2. Sign-off
===========

The sign-off run gave SIGNOFF OPEN with 29 checks passed; frozen,
rebuilt, levels and faults were not applicable. Its 89 figures equal
r13's, apart from the time of the RTL simulation (153.0 s against 129.4
s), and the record check passed 17 of 17 against r11's figures.
Electrical is open on its six slew items, one for each mode and corner,
which signoff/pending lists: 435 pins over the SDC's 0.5 ns at every
corner, and 456 at ss. The 435 are the 224 ``dout1`` pins of the seven
macros, the 192 capture register inputs and 19 antenna diodes on those
nets. The other 21 at ss, at 0.504 to 0.574 ns, are 17 data pins that the
touch stage would have buffered had its route come clean, and four pins
of the clock tree on two long clock wires. The main figures are listed
below against r12, the run of release 1.1.

================================  ======================  ======================
Figure                            r12                     r14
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

The four clock tree pins lie on two nets, read with the sign-off run's
parasitics at ss in r13, whose layout r14 repeats. ``delaynet_1_clk``
runs from ``delaybuf_1_clk`` (a ``clkbuf_16``) to the clock gates of lane
1 and of the solver, about 430 and 590 um away, with 0.327 pF of wire:
0.516 ns at the driver, 0.523 and 0.549 ns at the gates.
``sram_clock_driver_6_x`` runs from its ``clkbuf_16`` at the feed to the
clock buffer of lane 1, part 0 (``sram_clock_buffer_6``), about 700 um
away, with 0.260 pF of wire: 0.504 ns at the buffer. The placement
estimates of the clock tree repair gave 0.36 ns and 0.26 ns on these
nets, and no stage after the tree repairs clock slew.

3. SRAM read
============

The SRAM read report of commit 4ce305c (``scripts/sram_read_report.tcl``,
with its third pass over the falling-edge window as the SDC sets it) was
run by hand on r14's routed database with the sign-off run's parasitics
and the per-corner views. The read setup slack at ss is listed below
against run r12, which timed the read on the kit's typical view with a
50% clock and the capture registers 6 to 10 repeaters away from the pins.

===================  =============  ================  ================  ================
Macro                r12, ss (ns)   r14, ss, latest   r14, ss,          r14, ss, window
                                    edge (ns)         earliest edge     as the SDC sets
                                                      (ns)              it (ns)
===================  =============  ================  ================  ================
lane 0, part 0       +3.760         +0.190            +0.590            +0.203
lane 0, part 1       +4.778         +0.489            +0.889            +0.504
lane 0, part 2       +3.935         +0.194            +0.594            +0.209
lane 1, part 0       +2.482         +0.316            +0.716            +0.332
lane 1, part 1       +2.427         +0.066            +0.466            +0.087
lane 1, part 2       +3.508         +0.280            +0.680            +0.301
binner               +3.128         +0.419            +0.819            +0.425
===================  =============  ================  ================  ================

The pass over the window gives the sign-off run's figures: +0.087 ns on
the worst read path at ss, and high pulse slack of +0.191, +0.395 and
+0.471 ns at ss, tt and ff. The passes with the falling edge held at one
end give 0.021 ns less on that path and 0.033 ns less on the pulse at ss,
since clock reconvergence pessimism removal credits the common tree
differently when the early and late latencies differ (with the removal
turned off, the window pass gave -0.272 ns and -0.323 ns on r13's
layout). At tt the read has 3.52 to 3.75 ns of slack over the window and
at ff 4.98 to 5.14 ns. The capture hold over the window is +1.128 ns at
ss, +0.968 ns at tt and +0.913 ns at ff for the worst macro, as at each
end of the window, against the own capture hold check's 0.842, 0.882 and
0.880 ns (section 4). The r12 figures rest on a read of 0.34 to 0.48 ns,
which the decks put at 6.7 to 6.9 ns, so they were not a margin.

4. Own checks
=============

``make own_checks`` ran by hand in the same clone on the same database
and every check passed (exit status 0). No stage ran again. The checks
are listed below; each figure equals r13's.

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
                      extraction apart from the date lines; the Liberty
                      models equal r13's apart from the date lines
SRAM capture hold     PASS at every corner: worst margin 0.842 ns at ss,
                      0.882 ns at tt, 0.880 ns at ff, against 0.15 ns
SRAM read report      the two passes of commit 83daf56, as r13's, no error
                      (the third pass is in section 3)
clock report          ``clk`` at ss arrives at 4.028 to 4.714 ns at the
                      registers (mean 4.276, skew 0.686 ns) and at 4.404 to
                      5.138 ns at the 14 macro clock pins
====================  =========================================================

5. Release run
==============

``signoff run signoff/bmx.toml --release -j 3 --out
build/signoff/release`` ran on the same database beside the sign-off run,
at a lowered priority, from 01:43 to 02:57. It gave SIGNOFF FAIL with 29
checks passed and electrical failed, since the release bars take no open
item, as in r13. Release 2.0 is declared on r14 as not signed off.

6. Open items
=============

The rows of signoff/pending stay open, with r13's figures, which r14
repeats. The six electrical slew items hold the SRAM read data pins,
whose edge is the macro's own (two attempts in the layout; the decks give
0.76 to 1.5 ns at every load from 2 to 30 fF, so no load on the pin meets
the limit), and at ss 21 other pins. Of those, the 17 data pins need a
touch stage whose route comes clean: its retry after ``DRT-1231`` routes
the whole design again, and that route stood at 171 markers after r13's
64 iterations and after r14's nine with a clean-up pass. The four clock
tree pins need the two long clock wires split, for example by a repeater
on each. The second of them drives ``clk0`` of lane 1, part 0, which is
also the worst pin of the macros' high pulse check (3.158 ns from the
earliest falling edge at ss), so a repeater there changes the pulse, the
write port's timing and the clock balance, which would be timed first. The decks behind the views
read wrong values at ss (``sram_read_sense``), and the block meets every
failing case of the decks (runs/s03_sram_ports.rst), which STA cannot
see. The address pins reach 46.3 ps at ss with 45 of 112 pins over the
kit's 40 ps, 28.8 ps at tt and 21.1 ps at ff (scripts/sram_pin_slew.tcl on
r14's sign-off parasitics). The two surviving mutants are equivalent at
the ports.

The run's own-check step did not run as part of the command, as section
4 says. Commit d8fd17b gives a handed-on database the current date, so
that a later make does not run the stage again, and commit 050029c makes
the touch stage hand on its input before its antenna passes when its
route is not clean. Neither changes the database that the stages give,
and neither was run in a whole ``make signoff``.
