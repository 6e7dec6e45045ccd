=========================================================
r05: first routed database and the sign-off run on it
=========================================================

.. ---------------------------------------------------------------------------
.. r05_first_route.rst : first pass from placement to GDS and sign-off
.. ---------------------------------------------------------------------------

1. Run
======

The flow of commit 40ea222 (scan stitching, clock tree, hold repair,
routing, fill and stream) ran on the netlist of commit a993fd3, before
RTL freeze, in a build folder of its own (``make FLOW=build/flow_b
gds``). The sign-off command then ran its logic, timing, layout and deck
groups on the result (``signoff run signoff/bmx.toml --only
logic,timing,layout,decks -D flow=build/flow_b``). The function group
ran on the frozen RTL instead (``make function`` on commit 784e27f).
Every figure through a macro rests on the typical-only SRAM model and is
an estimate.

2. Stages
=========

The flow's own figures at ss_100C_1v60 in ``func`` are given below. Up
to the tree they are placement estimates, and at global routing they use
the routes' parasitics.

==========================  =========  =========  =========  ==============
Stage                       WNS (ns)   TNS (ns)   Hold (ns)  Other
==========================  =========  =========  =========  ==============
stitch and repair           -0.527     -1.21      \-         8 chains of
                                                             1,252 to 1,254
clock tree, before repair   -1.679     -7.49      -0.966     about 4 ns of
                                                             insertion
clock tree repair           -0.445     -1.63      0.048      116 hold
                                                             buffers
global route, before        -1.712     -191.2     -0.036     0 overflow,
repair                                                       25.6% usage
global route, after         -1.237     -30.1      0.019      1 diode
repair
detailed route              \-         \-         \-         0 violations,
                                                             41 min on 12
                                                             threads
==========================  =========  =========  =========  ==============

3. Sign-off
===========

The run took 63 minutes on four threads and ended in SIGNOFF FAIL. The
checks that failed are listed below with the tool's lines. Size,
structure, crossings, equivalence, placement, grid, macros, parasitics,
corners, exceptions, constraints, SDC, routing, power and IR drop passed.
The rtl check failed because the RTL had changed since the netlist was
made (1,641 registers differ), which no later run repeats.

=============  ==============================================================
Check          Tool's line and cause
=============  ==============================================================
antenna        ``35 nets break an antenna rule ... net31946 on met4 at
               u_binner.u_sram.u_macro/din0[5] (ratio 5607.60, at most
               3134.60)``. The repair ran on the global routes only.
electrical     ``slew/func/ss_100C_1v60: 1054 pins over; worst _060446_/A2
               2.764 ns (at most 0.5)``. Extracted wires came out slower
               than the global-route estimates that repair worked from.
slack          ``setup/func/ss_100C_1v60: -1.1729 ns ... u_solver.state[3]_reg/Q
               to u_front_gate.u_gate/GATE`` and ``hold/shift/ss_100C_1v60:
               -2.5839 ns ... u_apb_bridge.req_wdata[27]_reg/Q to
               u_regs.shift[27]_reg/D; 276 of 20365 endpoints miss``. In
               shift the two clocks are in phase, and the APB tree was
               about 3 ns shorter than the core tree.
clocks         ``slew/func/tt_025C_1v80: 389.5 ps (at most 150),
               g_lane[1].u_lane.capture_q[22]_reg/CLK; 382 of 10024 pins
               over``. The macro clock pins hung on their capture
               registers' leaf nets and loaded them with a long wire.
lvs            ``366553 faults at the macro's edge: a wire touches its
               inner met1 at (1454.53, 108.85)``. The rows crossed the
               macros, so the met1 rails that follow them did too.
drc            ``rule/m1.2: 45845 of 'm1.2 : min. m1 spacing : 0.14um' at
               (1417.02, 181.94)`` and ``rule/m1.7: 9 of 'm1.7 : min. m1
               with holes area'``, all inside macro outlines, from the same
               rails. The deck took 54 minutes, and density was not checked.
=============  ==============================================================

4. Fixes
========

Each cause above has a fix in commit d81c380 or earlier, taken into run
r06. Detailed routing is followed by up to three rounds of antenna repair.
Repair after the tree uses slew and capacitance margins of 20% in place
of 10%. The APB tree gets a chain of ``clkbuf_2`` at its root until its
mean arrival is within 0.1 ns of the core clock's. Each macro clock pin
gets its own ``clkbuf_8``, fed from the net above its capture registers'
leaf buffer. Rows are cut at the macros' halos before the power grid.
The front gate's enable logic was shortened in the RTL before freeze.
