==================================================
r10: make signoff from a clean clone, with the ECO
==================================================

.. ---------------------------------------------------------------------------
.. r10_signoff.rst : run r10 of bmx and its sign-off
.. ---------------------------------------------------------------------------

1. Run
======

``make signoff`` ran in a fresh clone of commit ed5c687 with an empty
build folder, at six threads a stage and twelve for detailed routing. That
commit sets the placement target density to 0.50
(runs/r10_placement_density.rst) and makes the ECO stage route the whole
design again after its repair. While detailed routing ran, a trial of the
ECO stage on r09's database (section 3) showed one setup miss that the
stage created, so commit 4d0834d followed: a round that leaves a setup or
hold miss where its input met them is dropped, and setup is repaired to a
margin of 0.25 ns. The clone took it with ``git pull``, and ``make
signoff`` was started again the moment the ECO stage began, which killed
that stage ten seconds in. Stages are rebuilt when the content of their
inputs changes, and 4d0834d changes only the ECO script and its settings,
so every stage before the ECO was taken as built. The ECO stage, the
final stage, the whole sign-off run and the own checks then ran on
4d0834d.

The pending list of the sign-off run was the one of 4d0834d, which still
held the capacitance row of r09 (section 4).

2. Stages
=========

The flow's own figures at ss_100C_1v60 are given below, as in
r09_signoff.rst. Up to the tree they are placement estimates, at global
routing they use the routes' parasitics, and the last two rows are the
ECO stage's extraction of the detailed-routing database before its repair
and after its round.

============================  =====================  =====================
Stage                         r09 WNS, hold (ns)     r10 WNS, hold (ns)
============================  =====================  =====================
global placement              -0.022, \\-             -0.123, \\-
stitch and repair             +0.073, \\-             -0.108, \\-
clock tree, before repair     -0.309, -0.949         -0.333, -0.885
clock tree repair             +0.129, +0.044         +0.064, +0.042
global route, before repair   -0.796, -0.127         -0.736, +0.050
global route, after repair    -0.476, +0.033         -0.280, +0.045
detailed route, extracted     +0.055, +0.011         -0.048, -0.002
ECO round, extracted          \\-                     +0.035, +0.047
============================  =====================  =====================

Synthesis gave 67,462 cells, as in r09. Global routing needed 17 extra
rip-up iterations (33 in r09) and routed 4,637 mm against 4,517 mm. With
the guide-length rule of r09 (guides longer than three times the pin span
plus 200 um), 300 nets are detoured with guides of up to 2.2 mm, against
459 with up to 5.0 mm in r09. Detailed routing ended with 0 markers and 0
antenna violations. Slew misses at ss on the extracted detailed routes,
before the ECO: 130 data pins and no clock pin, against 473 and 5 in r09.

3. ECO stage
============

In r09 the stage rerouted only the nets whose pins changed, and every
route ended with 1,873 markers. Two causes were found on r09's database.
A resized cell's own metal (``_077730_``, ``xnor2_1`` to ``xnor2_2``, whose
met1 obstruction lies across the middle of the cell) lay under a wire of
a net that no edit touched, and the router kept that wire. And the pin
``g_lane[1].u_lane.rd_valid_reg/RESET_B``, whose cell and neighbours
had not moved, lost all its access points under other nets' wires
(DRT-1231), also in a fresh session on the partial ECO database. Removing
the wires of the 27 nets whose shapes crossed that cell let the route
past DRT-1231.

Three versions were tried on r09's detailed-routing database, each after
the same repair (77 cells added, 111 resized).

======================================  =====================================
Version                                 Result
======================================  =====================================
edited nets rerouted (r09)              1,873 markers after every route
edited nets and the 1,475 nets with     45,118 markers after the router's
wires over edited cells rerouted        first iteration; stopped in the
                                        second with 39,989 left
every signal wire removed, whole        0 markers after 2,203 s at twelve
design routed again on the global       threads, 0 antenna violations after
routes                                  one repair pass (2,792 s in all);
                                        slew misses at ss 473 to 167 data
                                        pins, hold +0.011 to +0.046 ns, setup
                                        +0.055 to -0.144 ns
======================================  =====================================

The setup miss of the last trial was the enable of the front end's clock
gate (``u_front_gate.u_gate/GATE``, from ``s_axis_tvalid``), where repair
had estimated +0.080 ns. The stage therefore repairs setup to 0.25 ns and
drops a round that leaves a setup or hold miss where its input met them,
or that does not route clean, and then hands on the last clean database.

In r10 the stage's round buffered two SRAM read data pins over their
capacitance limit, and repair added 38 cells (among them 31 hold
buffers and one setup buffer) and resized 47. Its repair left 32 data pins over the slew
limit on its own estimate. The whole design was routed again in 2,057 s,
with 0 markers and 0 antenna violations after one repair pass, and the
stage took 2,910 s. Its extraction gave +0.035 ns of setup and +0.047 ns
of hold, with 74 data pins and no clock pin over the slew limit at ss.

4. Sign-off
===========

The whole sign-off run ended in SIGNOFF FAIL with 29 checks passed and
only electrical failed; frozen, rebuilt, levels and faults were not
applicable. DRC passed (density not checked, the macros are black boxes),
and so did LVS, the slack in both modes at every corner, clocks, routing,
antenna, crossings, equiv, rtl, gatesim, bench, coverage, mutants, IR,
power, the goals, lock and the record. The tool's lines for electrical
are listed below.

=============  ==============================================================
Item           Tool's line
=============  ==============================================================
slew, func     ``74 pins over; worst wire42679/A 0.8116 ns (at most 0.5),
and shift, ss  ANTENNA_255/DIODE 0.8116 ns (at most 0.5)``, open under the
               pending row; none at tt or ff
pending        ``nothing fails under the pending row
capacitance    bmx:electrical:capacitance/*: remove the row``
=============  ==============================================================

Electrical failed because the capacitance row of r09 was still listed;
no pin is over its capacitance limit in r10. The row is removed from
signoff/pending; electrical alone then gives OPEN on the same layout
(section 6).

The main figures against r09 are given below.

================================  ===============  ===============
Figure                            r09              r10
================================  ===============  ===============
setup, worst (ns)                 +0.022           +0.156
hold, worst (ns)                  +0.011           +0.017
slew pins over 0.5 ns, ss         478              74
slew pins over 0.5 ns, tt, ff     92, 32           0, 0
capacitance pins over             3                0
clock-pin slew, tt (ps)           128.6            123.3
port skew, worst (ns)             0.420            0.360
clock skew (ns)                   0.750            0.731
power (mW)                        131.1            132.7
cell area (um2)                   842,486          849,363
wire length (mm)                  3,357            3,409
DRC markers                       0                0
================================  ===============  ===============

The remaining slew misses lie on long nets, for example ``wire42679``
and its antenna diode (0.81 ns) and the 0.6 to 0.7 ns group behind
``place41027`` and ``place41001``. A second round of the stage was tried
on r10's ECO database after the run (nine threads, outside make). Its
``repair_design`` found 36 slew violations on its own estimate, resized
6 cells, added one buffer and reported none left, yet timing after that
repair (extracted parasitics on the nets it left, its estimate on the 32
it changed) still showed 74 pins over at ss; the trial was
stopped before its route, since another round would not remove them.
Repair judges these nets on its own estimate of the wire, not on the
routed one. The next fix is to buffer each such net on its extracted
wire, as the stage already does for macro outputs over their
capacitance limit; it is not built.

5. Own checks
=============

The own checks ran as part of ``make signoff`` on the signed-off
database, and every one passed. The SRAM address pin figures come from
``scripts/sram_pin_slew.tcl`` on the sign-off parasitics, run by hand
after the run.

====================  =========================================================
Check                 Result
====================  =========================================================
layout audit          PASS: 406,350 instances, none off the approved list;
                      hold buffers 147 (0.087% of the cell area); utilization
                      53.15% over the L with taps
scan shift            PASS: 7 chains of 1,259 flops and one of 1,258, each
                      delay equal to its flop count, one lockup latch
four-state            PASS: 2,144 output samples known after reset
hand-off views        written at each corner in a session of its own; read
                      back against the layout with 0 failures at ss, tt and ff
                      (largest setup difference, model less layout, 0.437 ns
                      on ``s_axis_tvalid`` at ss)
SRAM capture hold     PASS at every corner: worst margin 0.627 ns at ss,
                      0.761 ns at tt, 0.831 ns at ff, against 0.15 ns
clock report          ``clk`` at ss arrives at 3.824 to 4.555 ns at the
                      registers (mean 4.194, skew 0.731 ns) and at 4.054 to
                      4.741 ns at the 14 macro clock pins; 2.118 to 2.534 ns
                      at tt, 1.405 to 1.675 ns at ff; ``apb_pclk`` within
                      0.028 ns
SRAM address pins     46.4 ps worst at ss with 49 of 112 pins over the kit's
                      40 ps, 28.9 ps at tt, 21.3 ps at ff
====================  =========================================================

6. Record and after the run
===========================

The record check passed against the figures of r09 (wire length 3,409
mm against 3,357). The figures were then recorded on this layout with
``signoff run signoff/bmx.toml --record --only
timing,layout,bench,size,design``, so that runs/signoff.csv holds r10's.
With the capacitance row removed from signoff/pending, electrical alone
was run again on the same layout (``signoff run --only electrical``) and
gave OPEN: the 74 slew pins at ss in both modes under the pending row, and
no other electrical miss.
