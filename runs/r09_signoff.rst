==================================================
r09: make signoff from a clean clone
==================================================

.. ---------------------------------------------------------------------------
.. r09_signoff.rst : run r09 of bmx and its sign-off
.. ---------------------------------------------------------------------------

1. Run
======

``make signoff`` ran in a fresh clone of commit b8ae6ec with an empty
build folder, at six threads a stage and twelve for detailed routing. It
built every stage up to detailed routing once. Its ECO stage ended both
rounds with 1,873 routing markers (1,617 met1 shorts and 256 spacing
markers) that stayed unchanged over the router's iterations, and the run
was stopped when the sign-off run had just begun. Two ECO changes
followed, each started again in the same clone with ``git pull`` and
``make signoff``. Stages are rebuilt when the content of their inputs
changes, and the later commits change only the ECO script, its settings,
the sign-off configuration and documents, so every stage before the ECO
was taken as built and equals what a clean run of the final commit builds.

=========  ================================================================
Commit     ECO stage
=========  ================================================================
b8ae6ec    both rounds ended with 1,873 markers; stopped at the sign-off run
31851c9    nets named in the remaining markers routed again; stopped when
           a trial on the first database showed the clean-up route
           stopping on DRT-1231 at ``g_lane[1].u_lane.rd_valid_reg/RESET_B``
07f8e5b    on DRT-1231 the wires of every net on the cells around the pin
           are removed; the run below
=========  ================================================================

The ECO stage of 07f8e5b stopped on DRT-1231 at the same reset pin in
its first route, removed the wires of the 43 nets around that cell and
routed again, and again ended with 1,873 markers. Its first clean-up pass
removed the wires of all 1,196 nets named in them and routed those again,
from 8,619 markers down to the same 1,873. Markers that survive the
rerouting of both nets that they name come from fixed geometry, and the
first one checked is a resized cell (``_077730_``, now ``xnor2_2``) that
legalization put where another cell's pin access had been, so the cause
lies in how the stage legalizes resized and new cells, not in routing.
The run was stopped in the second clean-up pass. Neither ECO change is in
the layout that was signed off. Run r10 found the fixed geometry to be
the resized cells' own metal under wires of untouched nets, and a pin
that lost its access points under other nets' wires (r10_signoff.rst,
section 3).

The routed database of detailed routing (0 markers, 0 antenna
violations) was therefore filled and streamed by hand with the flow's own
scripts (flow/final.tcl and flow/stream.py into build/r09_noeco/), and
the whole sign-off ran on it with ``signoff run signoff/bmx.toml -j 12 -D
flow=build/r09_noeco -D stage=6_final``. The pending list of the run
dropped the two shift-mode hold rows and carried new text on the slew and
capacitance rows. Every figure through a macro rests on the typical-only
SRAM model and is an estimate.

2. Stages
=========

The flow's own figures at ss_100C_1v60 are given below, as in
r08_signoff.rst. Up to the tree they are placement estimates, at global
routing they use the routes' parasitics, and the last row is the ECO
stage's extraction of the detailed-routing database before any repair. In
r09 the flow times hold between the two clocks as scan shift does.

============================  =====================  =====================
Stage                         r08 WNS, hold (ns)     r09 WNS, hold (ns)
============================  =====================  =====================
global placement              +0.110, \\-             -0.022, \\-
stitch and repair             +0.050, \\-             +0.073, \\-
clock tree, before repair     -0.688, -0.882         -0.309, -0.949
clock tree repair             -0.137, +0.044         +0.129, +0.044
global route, before repair   -1.473, +0.002         -0.796, -0.127
global route, after repair    -1.435, +0.027         -0.476, +0.033
detailed route, extracted     -0.833, -0.025         +0.055, +0.011
============================  =====================  =====================

Synthesis without ``a222oi_1`` gave 67,462 cells. The tree stage gave 9
of the 14 macro clock pins a driver of their own, and its repair left no
slew miss at ss on the placement estimate, clock pins included. Global
routing had no overflow, with 27.55% of the met1 to met4 resources used
(25.34% in r08), but it needed 33 extra rip-up iterations against 16 in
r08 and routed 4,517 mm of wire against 4,223 mm.

3. Congestion and detours
=========================

The extracted detailed routes hold 445 nets of more than 0.1 pF (239 in
r08). Their global routing guides run far beyond their pins. For example
``net39830`` joins two ``buf_8`` 315 um apart, and its guides add up to
3.9 mm, from x = 531 to 1,373 um and y = 207 to 1,000 um. The extraction
gives it 0.58 pF and 2.5 kohm. With a 3x guide-length rule (guides longer
than three times the pin span plus 200 um), r09 has 459 such nets with
up to 5.0 mm of guides, and r08 431 with up to 2.0 mm.

The detoured nets have their pins between x = 800 and 1,450 um and
y = 270 and 700 um, between the hub and lane 1's first tile. The layout
picture shows why. The placer packs lane 1's logic into the hub next to
lane 0's, and the band above lane 1's three tiles (x = 1,417 to 2,834 um,
y = 498 to 1,012 um) stays almost empty, so every read data bus and
forwarding path of lane 1 crosses the neck at the hub's lower right.
Repair cannot see the detours, since it buffers on its own estimate of
the wire, and an ECO that rerouted them would meet the same congestion.
The fix belongs to placement: lane 1's logic must be drawn into the band
above its tiles, which the three lane-region attempts of r07
(runs/r07_lane_placement.rst) did not achieve, or the hub's density must
be capped so that the neck keeps routing room.

4. Sign-off
===========

The whole sign-off run took 47 minutes and ended in SIGNOFF FAIL with 28
checks passed. Electrical is open under the pending list, record failed,
and frozen, rebuilt, levels and faults were not applicable. Lock passed,
since the clone stood beside the project's lock folder. DRC passed
(density not checked, the macros are black boxes), and so did LVS, the
slack in both modes at every corner, clocks, routing, antenna, crossings,
equiv, rtl, gatesim, bench, coverage, mutants, IR, power and the goals.
The tool's lines for the two classes that did not pass are listed below.

=============  ==============================================================
Check          Tool's line
=============  ==============================================================
electrical     ``slew/func/ss_100C_1v60: 478 pins over; worst
               u_sched.upd_value[13]_reg/SCD 2.874 ns (at most 0.5)``, 92 at
               tt and 32 at ff, the same in shift; ``capacitance``: at ss
               ``u_sched.upd_value[15]_reg/Q`` 588.7 fF (at most 341.5),
               ``place37995/X`` 505.8 fF (at most 495.3) and the read data
               pin ``dout1[20]`` of lane 1 tile part 0 at 35.96 fF (at most
               27.56)
record         ``wire_length_um: 3.3566e+06, recorded as 3.0542e+06``, and
               three figures that the record did not hold yet (bench
               cycles, synthesized cells)
=============  ==============================================================

The main figures against r08 are given below.

================================  ===============  ===============
Figure                            r08              r09
================================  ===============  ===============
setup, ss, func (ns)              +0.040           +0.022
hold, worst over modes (ns)       -0.080 (shift)   +0.011 (ff)
hold, shift, ff (ns)              -0.080           +0.011
slew pins over 0.5 ns, ss, func   100              478
clock-pin slew, tt (ps)           115.8            128.6
port skew, func, ss (ns)          0.415            0.420
clock skew, ss (ns)               0.931            0.750
mean clock arrival, ss (ns)       4.316            4.408
power (mW)                        131.0            131.1
cell area (um2)                   846,409          842,486
synthesized cells                 67,131           67,455
wire length (mm)                  3,054            3,357
DRC markers                       0                0
================================  ===============  ===============

Setup and hold now hold in both modes at every corner, so the shift-mode
hold rows left the pending list. The slew misses rose because this layout
has no ECO repair and because of the detours of section 3. The worst
pins lie on detoured nets, such as ``u_sched.upd_value[15]``, whose two
loads are 185 um apart and whose guides add up to 4.3 mm. Of r08's 100
misses, the 31 ``a222oi_1`` outputs and their repeaters are gone, and no
clock pin is over the limit (15 in r08).

5. Own checks
=============

The own checks ran by hand on the same database with the flow's scripts,
since their make targets read the flow's own folder. Their results are
listed below.

====================  =========================================================
Check                 Result
====================  =========================================================
layout audit          PASS: 402,744 instances, none off the approved list;
                      hold buffers 204 (0.121% of the cell area); utilization
                      52.98% over the L with taps
scan shift            PASS: 7 chains of 1,259 flops and one of 1,258, each
                      delay equal to its flop count, one lockup latch
SRAM capture hold     PASS at every corner: worst margin 0.593 ns at ss,
                      0.747 ns at tt, 0.827 ns at ff, against 0.15 ns
clock report          ``clk`` at ss arrives at 4.089 to 4.839 ns at the
                      registers (mean 4.408, skew 0.750 ns) and at 4.305 to
                      5.124 ns at the 14 macro clock pins; 2.267 to 2.708 ns
                      at tt; ``apb_pclk`` within 0.040 ns
SRAM address pins     46.2 ps worst at ss with 44 of 112 pins over the kit's
                      40 ps, 28.7 ps at tt, 21.0 ps at ff
                      (scripts/sram_pin_slew.tcl)
====================  =========================================================

6. Record and not run
=====================

The figures were recorded again on this database (``signoff run
signoff/bmx.toml --record --only timing,layout,bench,size,design``), so
that runs/signoff.csv holds r09's. The four-state check and the hand-off
views were not run on r09, so the views of release 1.0 remain those of
r08. The ECO stage has no working version in this run. The Makefile now sets
``ECO_ROUNDS`` to 0, with which the stage passes the routed database
through (tried on r09's detailed-routing database), so that ``make
signoff`` builds the layout signed off here. That was not run as one
command.
