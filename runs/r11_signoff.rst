==================================================
r11: slew at ss, buffering on the routed wire
==================================================

.. ---------------------------------------------------------------------------
.. r11_signoff.rst : run r11 of bmx, its slew fixes and its sign-off
.. ---------------------------------------------------------------------------

1. Run
======

``make signoff`` ran in a fresh clone (``/work/r11``) of commit c49e509
with an empty build folder, at six threads a stage and twelve for detailed
and ECO routing. The fixes of sections 3 to 5 were written while it ran,
and the clone took each of them with ``git pull``. Stages are rebuilt when
the content of their inputs changes (script, input database, settings),
so a stage that a pull did not touch was taken as built. The steps were:

=========================  ==================================================
Commit in the clone        What ran
=========================  ==================================================
c49e509                    synthesis to scan insertion; global placement
                           stopped a few minutes in
a85f364                    ``make signoff`` again: global placement to
                           detailed routing (the ECO stage's settings had
                           changed, so make had to read the Makefile again)
6dcd450                    ``make signoff`` stopped five seconds into the ECO
                           stage and started again: the ECO stage, the final
                           stage and the stream; the sign-off run was stopped
                           25 minutes in, once the touch stage (section 5)
                           was written
cd3546f                    ``make build/flow/5_4_touch.odb``: the touch stage
c7fc119                    ``make signoff``: the final stage, the stream, the
                           whole sign-off run and the own checks
=========================  ==================================================

Commit c7fc119 differs from cd3546f only in signoff/pending, where the
slew row was removed once the touch stage had left no miss (section 5).
Every stage up to detailed routing gave the figures of r10 to the last
digit (the same scripts and settings at the same thread counts): global
placement -0.123 ns, stitch and repair -0.108 ns, and on the extracted
detailed routes -0.048 ns of setup, -0.002 ns of hold and 130 data pins
over the slew limit at ss.

2. Misses left by r10
=====================

r10's ECO round left 74 pins over the SDC's 0.5 ns at ss, on 17 nets. The
nets were read on r10's ECO database with its extraction at ss (route
length from the wire shapes, span from the pin positions).

==========================  =====  ===============  =========  ==========  ========
Net                         Slew   Driver           Loads      Pin span    Routed
                            (ns)                    (diodes)   (um)        (um)
==========================  =====  ===============  =========  ==========  ========
net42679                    0.81   buf_8            2 (1)      464         1,562
net41028                    0.68   buf_8            8 (3)      526         1,207
net42664                    0.67   buf_8            1          408         1,193
net41002                    0.65   buf_8            10 (6)     504         1,194
net40767                    0.64   buf_8            3          443         1,188
net40532                    0.63   buf_8            1          438         1,044
net40513                    0.62   buf_8            5 (4)      396         1,153
net40505                    0.61   buf_8            1          442         1,126
==========================  =====  ===============  =========  ==========  ========

The 17 nets run 1.4 to 3.4 times their span as routed (2.0 or more on 13
of them). Twelve start from a ``buf_8`` in the band above lane 1's tiles
(y = 504 to 550 um, x = 1,231 to 1,915 um) and five from registers. The wire shapes show where the length
goes: net44451 of the first trial below, a 190 um span along that band,
was routed over 1,073 um, with 651 um of met4 in two runs up to y = 945
um, a short met3 run there and 211 um of met2. The horizontal layers in
the band are full, so such nets climb out of it on met4 to find
horizontal room. ``repair_design`` judges a net on its Steiner estimate,
which for these nets is the span, and sees no miss; that is why a second
ECO round on r10's database changed nothing.

3. First trial: buffers on the Steiner tree
===========================================

Commit a85f364 gave the ECO round a step ahead of ``repair_design``: every
data net whose extracted slew at ss comes within ``ECO_ROUTE_SLEW_MARGIN``
(20%) of the limit is repaired on its own (``rsz::repair_net_cmd``) with a
wire length limit of 200 um, so that it is buffered even where the
estimate shows no miss. The margin is wider than repair's 10%, since the
round routes every net again: 6 of r10's 74 pins after its round had not
been over before it. The trial ran the stage on r10's detailed-routing
database (twelve threads, outside make).

================================  ==================  ==================
Figure at ss, extracted           r10 round           first trial
================================  ==================  ==================
nets buffered ahead of repair     \-                  284 (255 buffers)
slew pins over 0.5 ns             74                  6
setup, worst (ns)                 +0.035              -0.642
hold, worst (ns)                  +0.047              +0.048
routing markers, antenna          0, 0                0, 0
================================  ==================  ==================

Two faults showed. Two ``buf_8`` on the 495 um enable net of the front
clock gate (``u_front_gate.u_gate/GATE``, from ``s_axis_tvalid``) took that
path to -0.642 ns; the stage kept the round, since its rule dropped a round
only where the input had met setup, and r10's routed input stood at
-0.048 ns. And each of the three nets still over the limit was a half of a
buffered net, whose buffer sat on the straight line in the same band and
whose halves were detoured again (the 190 um span routed over 1,073 um
above).

4. The ECO round in r11
=======================

Commits 0625854 and 6dcd450 answer both faults.

- A net within the margin but not over the limit is buffered only where
  its driver has at least ``ECO_ROUTE_SLACK`` (1.0 ns) of setup slack,
  about what two buffers cost at ss. A round that leaves a setup or hold
  miss worse than its input's is dropped.
- A net over the limit with one load (antenna diodes not counted), whose
  route leaves the box of its pins by ``ECO_DETOUR_REACH`` (50 um) or
  more, gets a ``buf_8`` at the point of its route farthest outside that
  box, so that both halves start outside the band. The other nets go to
  the Steiner step. Judged at global route on r10's database before the
  run, the 18 such nets then had global routes of 159 to 828 um.

In r11 the round buffered two SRAM read data pins over their capacitance
limit, 18 detoured nets at their far points and 254 nets on their Steiner
trees (225 buffers). Repair then resized one cell for slew, set setup
right with one buffer and six resized cells (estimate -0.289 to +0.195 ns)
and added 31 hold buffers; 313 cells moved in legalization. The whole
design was routed again in 1,979 s, from 35,793 markers after the first
iteration to none after the eighth; one antenna repair pass and its route
followed (655 s), and the stage took 3,065 s.

================================  ==================  ==================
Figure at ss, extracted           before the round    after the round
================================  ==================  ==================
slew pins over 0.5 ns             130                 4 (0.50 to 0.51 ns)
setup, worst (ns)                 -0.048              +0.013
hold, worst (ns)                  -0.002              +0.045
routing markers, antenna          0, 0                0, 0
================================  ==================  ==================

The four pins were ``eco_detour_buffer_744440/A``, ``wire42679/A`` with
its diode, and ``eco_detour_buffer_044433/X``: two nets that the round's
own buffers had made, each still routed through part of the band.

5. Touch stage
==============

The last misses are left to a scripted stage on the ECO stage's routed
database, ``5_4_touch`` (flow/eco_touch.tcl, commit cd3546f). It runs the
ECO stage's script with no round, which extracts and reports the
database and defines the procedures, then buffers only the nets over the
limit, as the round does (far point of the route, or Steiner tree). Only
the new and resized cells move in legalization. It destroys the wires of
the nets whose pins changed or moved and reroutes them, with the nets
whose wires cross a changed cell, and hands on its input unless the
result routes clean, leaves no setup or hold miss worse than its input's
and has fewer slew misses. A first version locked the resized cells as
well, and the placement check stopped on a resized driver over a tap
cell; ``rsz::repair_net_cmd`` sizes a net's driver too.

In r11 it buffered ``net42679`` at its far point (64 um outside the box)
and the other net on its Steiner tree (three buffers). Five cells were
added or resized, 7 nets changed and 52 nets over those cells were
routed again.

================================  ==================  ==================
Figure at ss, extracted           ECO stage           touch stage
================================  ==================  ==================
slew pins over 0.5 ns             4                   0
setup, worst (ns)                 +0.013              +0.015
hold, worst (ns)                  +0.045              +0.046
routing markers after the route   \-                  0 (368 after the
                                                      first iteration)
antenna violations                0                   0
stage time (s)                    3,065               745
================================  ==================  ==================

6. Sign-off
===========

The whole sign-off run (``signoff run signoff/bmx.toml -j 12 --out
build/signoff/full`` inside ``make signoff``, 3,216 s) gave SIGNOFF PASS
with 30 checks passed; frozen, rebuilt, levels and faults were not
applicable. The pending list held the three own rows (SRAM address pin
slew, SRAM read access, mutant survivors), none of them a sign-off
item. The tool's lines (in quotes) for the classes that r10 had left open
or near their limits are listed below.

===============  ==============================================================
Item             Tool's line
===============  ==============================================================
slew, func,      "0 pins over; worst ...u_sram.u_macro/addr1[4] 0.04631 ns (at
ss               most 0.5)"; the same at ss in shift, 0 pins over at tt and
                 ff in both modes
capacitance,     "0 pins over; worst u_binner.u_sram.u_macro/dout1[13] 23.54 fF
ss               (at most 27.56)"
setup, func,     "0.01522 ns (at least 0),
ss               g_lane[1].u_lane.base_select_q[0]_reg/Q to
                 g_lane[1].u_lane.sum[78]_reg/D"
removal, ff      "0.015363 ns (at least 0), rst_n to
                 u_core_reset_sync.stage1_reg/RESET_B" (both modes)
hold, func, ff   "0.049127 ns (at least 0), u_sched.packet_body[0][35]_reg/Q
                 to g_lane[0].u_lane.in_body[0][35]_reg/D"
port skew,       "0.24113 ns (at most 0.5), u_stream_in.skid_q[31]_reg/CLK at
func, ss         3.95, mean 4.192"
clock slew, tt   "122.47 ps (at most 150),
                 g_lane[1].u_lane.re_re_high_q[5]_reg/CLK"
drc              "ran 236 KLayout rules", 0 markers; 0 shapes of the database
                 missing from the GDS
record           "0 figures are not in runs/signoff.csv"; 17 of 17 items
                 passed against the figures recorded on r10
===============  ==============================================================

The main figures against r10 are given below.

================================  ===============  ===============
Figure                            r10              r11
================================  ===============  ===============
setup, worst (ns)                 +0.156           +0.015
hold, worst (ns)                  +0.017           +0.015
slew pins over 0.5 ns, ss         74               0
slew pins over 0.5 ns, tt, ff     0, 0             0, 0
capacitance pins over             0                0
clock-pin slew, tt (ps)           123.3            122.5
port skew, func, ss (ns)          0.240            0.241
clock skew (ns)                   0.731            0.731
power (mW)                        132.7            132.7
cell area (um2)                   849,363          852,287
wire length (mm)                  3,409            3,405
DRC markers                       0                0
================================  ===============  ===============

Setup fell from +0.156 to +0.015 ns; the worst path is again a lane 1
add (``base_select_q`` to ``sum[78]``). The ECO round's repair had
reached +0.195 ns on its estimate before the whole design was routed
again. The removal check of the reset synchronizer at ff (+0.015 ns) is
the hold figure of both modes.

7. Own checks
=============

The own checks ran as part of ``make signoff`` on the signed-off
database, and every one passed; ``make signoff`` ended with status 0.
The layout picture (runs/layout.png) was made after it with ``make
picture`` in the same clone.

====================  =========================================================
Check                 Result
====================  =========================================================
layout audit          PASS: 406,333 instances, none off the approved list;
                      hold buffers 147 (0.086% of the cell area); utilization
                      53.22% over the L with taps
scan shift            PASS: 7 chains of 1,259 flops and one of 1,258, each
                      delay equal to its flop count, one lockup latch
four-state            PASS: 2,144 output samples known after reset
hand-off views        written at each corner in a session of its own; read
                      back against the layout with 0 failures at ss, tt and
                      ff, the 72 output slacks equal to sign-off's (largest
                      setup difference, model less layout, 0.433 ns on
                      ``s_axis_tvalid`` at ss)
SRAM capture hold     PASS at every corner: worst margin 0.626 ns at ss,
                      0.761 ns at tt, 0.832 ns at ff, against 0.15 ns
clock report          ``clk`` at ss arrives at 3.824 to 4.555 ns at the
                      registers (mean 4.192, skew 0.731 ns) and at 4.050 to
                      4.721 ns at the 14 macro clock pins; 2.117 to 2.535 ns
                      at tt, 1.405 to 1.676 ns at ff
====================  =========================================================

8. Record and open items
========================

The figures were recorded on this layout with ``signoff run
signoff/bmx.toml --record --only timing,layout,bench,size,design --out
build/signoff/record`` (SIGNOFF PARTIAL for that subset, 18 passed), so
that runs/signoff.csv holds r11's.

Open after r11:

- The run was built in steps (section 1). One uninterrupted ``make
  signoff`` from a clean checkout of the current commit has not been run.
- The own rows of signoff/pending stay: the SRAM address pin slew (46.3
  ps at ss with 45 of 112 pins over the kit's 40 ps, 28.8 ps at tt and
  21.2 ps at ff, from scripts/sram_pin_slew.tcl on the sign-off
  parasitics after the run), the
  SRAM read access at ss (estimate, fix designed, not built) and the two
  equivalent mutants.
- Setup is met by 0.015 ns at ss. The ECO round's full route took 0.18
  ns from its repair's estimate; the touch stage kept setup, but any
  later change to the round has little room.
- The nets buffered here are detoured because the horizontal layers in
  the band above lane 1's tiles are full. The cause lies in placement and
  is not fixed: the buffers only keep the detoured wires short.
