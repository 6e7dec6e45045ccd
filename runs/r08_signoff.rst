==================================================
r08: release run, make signoff from a clean clone
==================================================

.. ---------------------------------------------------------------------------
.. r08_signoff.rst : release run of bmx and its sign-off
.. ---------------------------------------------------------------------------

1. Run
======

``make signoff`` ran in a fresh clone of commit 49a0bb9 with an empty
build folder, at six threads a stage and twelve for detailed routing. The
ECO stage reads its script when it starts, and the clone's
``flow/eco.tcl`` was brought to commit c01dcbc before the stage began
(buf_1 wire repeaters treated like clock buffers). The sign-off
configuration and the pending list were brought to later commits while the
flow ran, since neither is an input of a stage.

The ECO stage ended its first round after 46 minutes and began a second.
That round would have ended after the time left for the sign-off run, so
the run was stopped during the round's routing. The stage had
written the first round's database as its output, before the second
round started, and that file was put back as the stage's output. ``make
signoff`` was then started again in the same clone. Every stage up to the
ECO was taken as built by its content hash, and the run went on with fill,
the stream, the whole sign-off run and the project's own checks. The
figures below are from that database. Every figure through a macro rests
on the typical-only SRAM model and is an estimate.

2. Stages
=========

The flow's own figures at ss_100C_1v60 are given below. Up to the tree
they are placement estimates, at global routing they use the routes'
parasitics, and in the ECO stage the parasitics that the stage extracts
as the sign-off command does.

============================  =====================  =====================
Stage                         r06 WNS, hold (ns)     r08 WNS, hold (ns)
============================  =====================  =====================
global placement              +0.996, \\-             +0.110, \\-
stitch and repair             +0.761, \\-             +0.050, \\-
clock tree, before repair     +0.601, -0.858         -0.688, -0.882
clock tree repair             +0.232, +0.043         -0.137, +0.044
global route, before repair   -1.092, +0.055         -1.473, +0.002
global route, after repair    -0.787, +0.056         -1.435, +0.027
ECO, extracted, before        \\-                     -0.833, -0.025
ECO, extracted, round 1       \\-                     +0.190, +0.050
============================  =====================  =====================

The estimates read lower than in r06 because the wire capacitance of the
estimates is now fitted to extraction (runs/r07_slew_estimates.rst and
flow/setup.tcl), and because clock-class cells no longer serve as data
repeaters. At global routing the worst path ran through fifteen ``buf_1``
wire repeaters (2.5 ns) that repair had strung on one wire. The ECO stage
removed them with 22 others on failing paths, repaired slew, setup and hold
on the extracted parasitics (105 buffers and 43 resized cells, 69 hold
buffers) and routed 447 nets again, which took 32 minutes of detailed
routing and one antenna pass. Its extracted slew count at ss fell from
137 data pins and 13 clock-tree pins to 87 and 13.

Global routing had no overflow, with 25.34% of the met1 to met4 resources
used. Detailed routing ended with no violation, and two antenna rounds
(312 diodes, then one diode and a jumper) cleared 50 nets.

3. Sign-off
===========

The whole sign-off run took 52 minutes (``signoff run signoff/bmx.toml -j
12``, nearly all of it DRC). It ended in SIGNOFF FAIL with 26 checks passed,
slack, electrical and record failed, and lock, frozen, rebuilt, levels and
faults not applicable (the clone has no lock folder beside it; ``signoff
lock`` in the project passes). DRC passed (density not checked, the
macros are black boxes), and so did LVS, antenna, routing, crossings,
equiv, rtl, gatesim, clocks, IR, power and the goals. The misses are
listed below with the tool's lines.

=============  ==============================================================
Check          Tool's line
=============  ==============================================================
slack          ``hold/shift/ff_n40C_1v95: -0.08044 ns (at least 0),
               u_apb_bridge.req_write_reg/Q to u_regs.write_r_reg/D; 13 of
               20467 endpoints miss, by 0.605 ns in all``, and at tt
               -0.047 ns on 7 endpoints
electrical     ``slew/func/ss_100C_1v60: 100 pins over; worst _073484_/Y
               0.6928 ns (at most 0.5)``, 102 in shift (the
               ``s_axis_tready`` output at 0.967 ns), 2 at tt in shift;
               ``capacitance``: two ``dout1`` pins of lane 1 at 44.26 and
               39.56 fF (at most 27.56)
record         the recorded figures of r06 no longer hold (setup -0.436 to
               +0.040 ns, cell area +5.9%, power 122 to 131 mW); the
               figures were recorded again on r08
=============  ==============================================================

The shift-mode hold misses are paths from the APB registers to the core
registers. The flow's hold repair reads the functional constraints, in
which these paths are asynchronous, and the APB tree is matched to the
core clock's mean arrival at ss only. The grouped leaves of the new tree
made the core clock one stage deeper, so at ff the register block's
capture clock arrives 0.39 ns after the APB launch. The fix is hold repair
with the shift constraints in the clock tree repair and ECO stages. The
two read data pins of lane 1 drive long wires to their capture registers
and were not repaired.

The main figures against r06 are given below.

================================  ===============  ===============
Figure                            r06              r08
================================  ===============  ===============
setup, ss, func (ns)              -0.436           +0.040
hold, worst over modes (ns)       +0.009           -0.080 (shift)
hold, func, ff (ns)               +0.009           +0.050
slew pins over 0.5 ns, ss, func   407              100
clock-pin slew, tt (ps)           357              115.8
port skew, func, ss (ns)          0.568            0.415
clock skew, ss (ns)               1.302            0.931
mean clock arrival, ss (ns)       3.942            4.316
rtl check                         1,008 differ     pass
power (mW)                        122.0            131.0
cell area (um2)                   799,338          846,409
synthesized cells                 66,494           67,131
wire length (mm)                  2,966            3,054
================================  ===============  ===============


4. Own checks
=============

``make signoff`` then ran the project's own checks one by one. Their
results are listed below.

====================  =========================================================
Check                 Result
====================  =========================================================
layout audit          FAIL: 49 of 405,180 instances off the approved list
                      (``clkinv_16`` dummy loads of the tree); hold buffers
                      0.236% of the cell area and utilization 53.08% over the L
                      pass (runs/r08_audit.rst)
scan shift            PASS: 8 chains of 1,259 flops and one of 1,258, each
                      delay equal to its flop count, one lockup latch
four-state            PASS: 2,144 output samples known after reset
view read-back        layout views PASS with 0 failures; the timing models'
                      read-back stopped on the ``scan_out`` ports, which case
                      analysis holds constant in ``func`` since the ports are
                      gated. The script now leaves such outputs out (commit
                      e0399e3) and, run again by hand on the same views, gave
                      0 failures at every corner, with the 72 output slacks
                      equal to the sign-off run's
SRAM capture hold     PASS at every corner: worst margin 0.566 ns at ss,
                      0.734 ns at tt, 0.810 ns at ff, against 0.15 ns (lane 1,
                      tile part 1)
clock report          ran; ``clk`` at ss arrives at 3.941 to 4.872 ns at the
                      registers (mean 4.316, skew 0.931 ns), 2.192 to 2.706 ns
                      at tt and 1.457 to 1.797 ns at ff; ``apb_pclk`` within
                      0.035 ns; the same in both modes
====================  =========================================================

The timing models read from 0.09 to 0.33 ns optimistic against the layout
on setup and input hold, and up to 1.22 ns on output hold at ss, for the
reasons that the integration datasheet gives (section 10). The SRAM
address pins reach 44.7 ps at ss, 27.8 ps at tt and 20.5 ps at ff
(``scripts/sram_pin_slew.tcl`` on the sign-off parasitics), with 46 of 112
pins over the kit's 40 ps at ss.

5. Release run
==============

``signoff run signoff/bmx.toml --release -j 4`` ran on the same database
beside the sign-off run (57 minutes). It ended in SIGNOFF FAIL with release
bars, 26 checks passed and slack, electrical and record failed, the same
misses as the sign-off run. The figures were then recorded again
(``signoff run signoff/bmx.toml --record --only timing,layout``), so that
runs/signoff.csv holds r08's.

6. Not run
==========

The ECO stage's second round was stopped. The view targets of ``make
signoff`` ran once and the timing read-back of the models was repeated by
hand after the fix above. ``make review_figures`` was not run, and the
design review's layout figures were taken from the capture hold check and
the sign-off run.


``make signoff`` ended with status 1, since the sign-off run, the layout
audit and the models' read-back failed. Its output and the reports are in
build/ of the clone and were not committed.
