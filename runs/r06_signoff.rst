===================================================
r06: frozen RTL to GDS and the whole sign-off run
===================================================

.. ---------------------------------------------------------------------------
.. r06_signoff.rst : first whole sign-off run on the routed design
.. ---------------------------------------------------------------------------

1. Run
======

``make gds`` ran on commit dc060d1, which holds the frozen RTL of commit
784e27f and the flow fixes that run r05 called for. The whole sign-off
command then ran on the result in both modes and at every corner
(``signoff run signoff/bmx.toml -j 12 --out build/signoff/full``), and
the project's own checks beside it (``make audit``, ``make scan_shift``,
``make fourstate``, ``make review_figures``). These are the parts of
``make signoff``, which was not run as one command. Every figure through
a macro rests on the typical-only SRAM model and is an estimate.

2. Stages
=========

The flow's own figures at ss_100C_1v60 are given below against run r05.
Up to the tree they are placement estimates, and at global routing they
use the routes' parasitics.

============================  =====================  =====================
Stage                         r05 WNS, hold (ns)     r06 WNS, hold (ns)
============================  =====================  =====================
global placement              \-                     +0.996, \-
stitch and repair             -0.527, \-             +0.761, \-
clock tree, before repair     -1.679, -0.966         +0.601, -0.858
clock tree repair             -0.445, +0.048         +0.232, +0.043
global route, before repair   -1.712, -0.036         -1.092, +0.055
global route, after repair    -1.237, +0.019         -0.787, +0.056
============================  =====================  =====================

Global routing had no overflow, with 24.6% of the met1 to met4 resources
used. Detailed routing ended with no violation after 41 minutes on 12
threads. Its check then found 54 nets over the antenna ratio, and two
rounds of diodes and rerouting cleared them (54, then 2, then 0). The
APB tree took 16 delay buffers, which brought its mean arrival to 3.473 ns
against the core clock's 3.455 ns.

3. Sign-off
===========

The run ended in SIGNOFF FAIL after 52 minutes, with 24 checks passed,
rtl, slack, clocks, electrical and record failed, and the two throughput
goals open. DRC passed in 48 minutes (density was not checked, and the
kit's macros are black boxes), and LVS passed. The record check failed
because runs/signoff.csv had no row yet, and a recording run followed.

The checks that failed are listed below with the tool's lines.

=============  ==============================================================
Check          Tool's line
=============  ==============================================================
slack          ``setup/func/ss_100C_1v60: -0.43588 ns (at least 0),
               g_lane[1].u_lane.base_select_q[2]_reg/Q to
               g_lane[1].u_lane.sum[39]_reg/D; 6 of 20493 endpoints miss, by
               0.9742 ns in all`` and ``removal/shift/ss_100C_1v60: -0.30018
               ns (at least 0), rst_n to
               u_apb_bridge.u_core_reset_sync.stage1_reg/RESET_B; 2 of 1045
               endpoints miss`` (also at tt and ff, -0.107 and -0.078 ns)
electrical     ``slew/func/ss_100C_1v60: 407 pins over; worst _069539_/A1
               1.063 ns (at most 0.5)``, and 35 pins at tt
clocks         ``port_skew/func/ss_100C_1v60/clk: 0.56839 ns (at most 0.5),
               g_lane[1].u_lane.history_data[0][76]_reg/CLK at 4.51, mean
               3.942; 2 of 173 port registers over`` and
               ``slew/func/tt_025C_1v80: 356.97 ps (at most 150),
               u_sched.upd_kind[1]_reg/CLK; 112 of 10088 pins over``
rtl            ``registers: 1008 of 9523 registers' next states differ from
               the RTL: u_basis.chain_env_q[2][0] ...`` and ``macros: 21 of
               399 macro inputs differ``, with 732 RTL registers and 682
               netlist registers without a partner. The 682 carry no
               register name from synthesis (``_111885_``, for example),
               which is the likely cause, not yet confirmed. Equivalence
               with the synthesized netlist and the bench on the final
               netlist pass in the same run.
=============  ==============================================================

The checks that passed include bench (12 runs), gate simulation,
coverage, mutants, equivalence, structure, crossings, placement, macros,
grid, antenna, routing, power (122 mW, an estimate), IR drop, corners,
constraints, exceptions, SDC, DRC and LVS. Hold passed in both modes at every corner, so the APB tree
matched to the core clock closed the shift-mode misses of r05.

4. Own checks
=============

Every own check passed on the routed database, with the figures below.

=================  ========================================================
Check              Result
=================  ========================================================
layout audit       404,035 instances on the approved list (7 SRAM macros
                   exempt), 87 hold buffers of 435 um2, 0.054% of the
                   standard-cell area of 799,338 um2, utilization over the
                   L 51.95% with taps
scan shift         8 chains of 1,260 and 1,261 flops, one lockup latch,
                   each chain's delay equal to its flop count, 117 s
four-state         2,144 output samples known after reset
=================  ========================================================

5. Causes and next fixes
========================

The six setup misses are the lane's add into ``sum``. Repair at global
routing drove the forwarding mux output for bit 39 across the lane over a
chain of sixteen ``clkbuf_1`` repeaters (3.3 ns), since the mux and the
adder stand apart between the lane's macros. A scripted ECO on the routed
database, with timing repair on the sign-off parasitics, is the next step.

The slew misses are data nets whose extracted load came out above the
global-route estimate, fewer than in r05 (407 pins at ss against 1,054)
with the 20% margin.

The clock-pin slew misses at typical are registers hung on mid-level
branch nets of the tree, such as ``clknet_4_2__leaf_u_basis.clk``, a
``clkbuf_16`` output that drives 16 leaf buffers over about 300 um and one
register. Smaller clusters and leaf buffers of drive 8 or more are the
planned fix.

The port skew miss is a scan chain's last flop, whose output reaches
``scan_out`` in ``func`` too. Gating ``scan_out`` with ``scan_en`` at
stitching would take those registers off the port paths in ``func``.

The removal miss in ``shift`` is ``rst_n`` into the bridge's core reset
synchronizer, which is clocked by the APB clock. In ``func`` that path is a
listed reset crossing without a hold bound. In ``shift`` the two clocks are
timed together, while the tester holds ``rst_n`` released. The shift SDC
now drops the hold bound on those two registers with that reason, and a
timing-only run on the same layout (``signoff run --only timing --out
build/signoff/timing_r06b``) found no removal miss (hold slack +0.009 ns
over both modes and every corner). Its other timing results equal those
above.
