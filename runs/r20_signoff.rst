=====================================
r20: release run of release 2.3
=====================================

.. ---------------------------------------------------------------------------
.. r20_signoff.rst : run r20 of bmx, make signoff from a clean checkout
.. ---------------------------------------------------------------------------

1. Run
======

``make signoff`` was started at 21:39 in a fresh clone (``/work/r20``)
of commit 9dccd16 with an empty build folder, at six threads a stage,
twelve for detailed routing and the base's ECO and touch stages, and six
for ECO 1's stage. Nothing was done by hand in the clone. Beside it, the
release bars of each configuration were run from the same clone, each
started 15 minutes after that configuration's sign-off run had started
(section 5):

::

  signoff run signoff/bmx.toml --release -j 3 --out build/signoff/base_release
  signoff run signoff/bmx_eco1.toml --release -j 3 --out build/signoff/eco1_release

The run ended at 03:37:56, 5 h 58 min after its start, with ``signoff:
sign-off runs and own checks of release 2.2 and ECO 1, status 0``: both
sign-off runs gave SIGNOFF OPEN, with electrical open on the slew of the
416 SRAM read data pins alone (sections 2 and 3), and every own check of
both configurations passed (section 4). The release bars of both failed
on that item alone, since they take no open item (section 5). Release
2.3 is declared on this run, and is not signed off.

=========================  ==========  ======================================
Stage                      r20 (s)     Note
=========================  ==========  ======================================
cells, views, synthesis    133         ``1_synth.v`` at 21:41:57
floorplan to scan          21
global placement           1,626
stitch, repair, detail     144         ``3_4_detail.odb`` equal to e02's
clock tree                 741
clock tree repair          104         database equal to e02's
global routing             863         database equal to e02's
detailed routing           3,204       database equal to e02's
ECO                        3,968       database equal to e02's
touch                      1,110       database equal to e02's
final and stream           94          ``6_final.odb`` equal to e02's, GDS at 00:59:52
=========================  ==========  ======================================

Stage times come from the databases' times in the clone.

2. Release 2.2 in the release run
=================================

``cmp`` of r20's databases with those of release 2.2 rebuilt in run e02
(``build/flow`` of e02) finds ``3_4_detail.odb``,
``4_2_cts_repair.odb``, ``5_1_route_global.odb``,
``5_2_route_detail.odb``, ``5_3_eco_round_1.odb``, ``5_4_touch.odb`` and
``6_final.odb`` equal. The GDS files differ in bytes and were not
compared shape by shape. The GDS was written at 00:59:52, 3 h 20 min
after the start.

Its sign-off run, ``signoff run signoff/bmx.toml -j 9 --record --out
build/signoff/full``, ran from 00:59 to 01:57 beside ECO 1's stage and
the release bars of release 2.2, and gave SIGNOFF OPEN with 28 checks
passed and electrical open on the six slew items alone:

::

  PASS  bench        16 of 16 items passed, 304 s
  PASS  equiv        6 of 6 items passed, 338 s
  OPEN  electrical   13 of 19 items passed, 519 s
  PASS  slack        48 of 48 items passed, 528 s
  PASS  clocks       16 of 16 items passed, 762 s
  PASS  power        4 of 4 items passed, 931 s
  PASS  ir           2 of 2 items passed, 1211 s
  PASS  lvs          10 of 10 items passed, 2142 s
  PASS  drc          3 of 3 items passed, 3475 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN bmx (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The slew items give 416 pins at every corner in both modes, worst
1.412 / 0.961 / 0.764 ns at ss / tt / ff on a ``dout1`` pin, the read
data pins that the pending rows give. Setup is +0.258 ns and hold
+0.040 ns, power 131.99 mW (68.29 mW of it in the macros), IR 0.403%
(7.25 mV) at the strap ends, register skew 0.864 ns at ss, port register
skew 0.470 ns (the worse mode, ``shift``), clock-pin slew at tt
135.2 ps, coverage 98.3% of lines and 97.5% of branches, mutants 96.7%
and 95%: the figures of e02 and r19. The record it wrote to
runs/signoff.csv for bmx is byte for byte the committed one (``git
status`` of the clone shows no change). Power and IR rest on the macros'
typical view, so they are estimates.

3. ECO 1 in the release run
===========================

ECO 1's stage ran beside the base's sign-off run, from 01:03 (after the
synthesis of the patched RTL, 01:00 to 01:03) to 02:06, on the script
of commit 348b3a6:

::

  eco1: 113 new and edited nets, 3891 nets over the new cells and 427 pins reached on met1 alone, 4004 nets routed again
  eco1: slew round 1, 1 nets over the limit at ss off the read data nets: net38210
  eco1: net38210: 1 new loads moved onto eco1_slew_buffer_0 beside place38210
  eco1: slew round 1, 1 cells mended, 17 nets routed again at 2709 s
  eco1: slew round 2, 0 nets over the limit at ss off the read data nets:
  eco1: antenna pass 1, 2 nets, 20 filler cells taken out beside their gates
  eco1: setup 0.242 ns, hold 0.049 ns, 416 data pins over the slew limit at ss
  eco1: done at 3865 s

Its GDS was written at 02:08. ``cmp`` finds the placed database, the
databases of both slew rounds, ``6_final.def`` and ``6_final.v`` equal
to those of trial 12 of run e02 and of r19. ``6_final.odb`` is the same
size and differs in bytes. A query of both databases
(``openroad -python``, every net's guides and wire path opcodes, every
instance's master, location and orientation) finds no difference in
83,886 nets and 404,799 instances, and the DEF, which holds every
placement and wire, is equal byte for byte. What the bytes hold that
differs was not traced further.

ECO 1's sign-off run, ``signoff run signoff/bmx_eco1.toml -j 12 --record
--out build/signoff/eco1_full``, ran from 02:08 to 03:02 beside the
base's own checks and ECO 1's release bars, and gave SIGNOFF OPEN with
29 checks passed and electrical open on the six slew items alone:

::

  PASS  structure    7 of 7 items passed, 121 s
  PASS  bench        16 of 16 items passed, 282 s
  PASS  equiv        6 of 6 items passed, 434 s
  OPEN  electrical   13 of 19 items passed, 477 s
  PASS  slack        48 of 48 items passed, 490 s
  PASS  frozen       7 of 7 items passed, 721 s
  PASS  ir           2 of 2 items passed, 1181 s
  PASS  lvs          10 of 10 items passed, 1930 s
  PASS  drc          3 of 3 items passed, 3229 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN bmx_eco1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

Equivalence of the ECO netlist with the synthesis of the mended RTL, the
bench with test ``first_update``, DRC, LVS and the frozen check (ports,
pins, pin order, outline, placement and clock tree against release 2.2's
database of the same build: no change outside ``eco1_*``; 2,704 nets
rerouted) pass, and the goals count 47 cells added and none removed,
resized or moved. Its figures against release 2.2 in the same run:

================================  ==============  ==============
Figure                            release 2.2     ECO 1
================================  ==============  ==============
setup slack, ss                   +0.258 ns       +0.258 ns
hold slack, ff                    +0.040 ns       +0.043 ns
power at tt on the workload       131.99 mW       131.89 mW
IR drop, strap ends               0.403 %         0.403 % (7.25 mV)
register skew, ss                 0.864 ns        0.868 ns
port register skew (worse mode)   0.470 ns        0.474 ns
clock-pin slew, tt                135.2 ps        137.2 ps
timed endpoints                   43,104          43,128
synthesized cells                 67,455          67,328
coverage, lines and branches      98.3 %, 97.5 %  98.3 %, 97.6 %
mutants                           96.7 %, 95 %    96.7 %, 100 %
================================  ==============  ==============

The slew items give 416 pins at every corner in both modes, worst
1.412 / 0.961 / 0.764 ns at ss / tt / ff on a ``dout1`` pin, the read
data pins that the pending rows give. These are trial 12's figures. The
record it wrote to runs/signoff.csv for bmx_eco1 replaces those of trial
11 and changes three of them in the last digits: cell area 849,456 um2
(849,471), power 131.889 mW (131.89) and wire length 3.43147e+06 um
(3.43174e+06). Power and IR rest on the macros' typical view, so they
are estimates. The mutant check noted one survivor, the clock-gate test
pin of release 2.2.

4. Own checks
=============

Release 2.2's own checks (``make own_checks``) ran from 01:58 to 03:14,
beside ECO 1's sign-off run, and every one passed:

* audit: 404,798 instances, none off the approved list, 280 hold buffers
  (0.165% of the standard-cell area), 53.14% of the L with taps;
* scan shift of the eight chains (1,258 or 1,259 flops each, 10,071 in
  all);
* four-state: 2,144 output samples known after reset;
* views and their timing read-back against the sign-off run (72 output
  slacks at ss, largest difference 0.0000 ns);
* SRAM capture hold, worst 0.358 / 0.545 / 0.604 ns at ss / tt / ff;
* SRAM read report (setup +0.305 ns at ss from the latest falling edge,
  high pulse slack +0.219 ns from the earliest), read data nets and clock
  report;
* ``slew_pins``: 416 pins over 0.5 ns at every corner and mode, all on
  the read data nets, none elsewhere; ``slew_pins_bad`` makes it fail on
  24 more pins;
* ``power_sources_check``: the committed feed points are the strap ends
  of the database signed off.

ECO 1's own checks (``make own_checks_eco1``) ran from 03:14 to 03:37,
and every one passed:

* audit: 404,799 instances, none off the approved list, 280 hold buffers
  (0.165%), 53.15% of the L with taps;
* scan shift of the eight chains of the ECO's chain file (1,259 or 1,260
  flops each, 10,075 in all, the moved cordic flop on chain 4);
* four-state of the patched RTL with ID 0x424D5802: 2,144 output samples
  known after reset;
* views and their timing read-back against ECO 1's sign-off run, with no
  failure at any corner;
* SRAM capture hold, worst 0.358 / 0.544 / 0.604 ns at ss / tt / ff;
* SRAM read report (setup +0.307 ns at ss from the latest falling edge,
  high pulse slack +0.217 ns from the earliest, macro input hold +0.199 ns
  at ff on ``csb0``), read data nets (pin slew 1.085 to 1.412 ns at ss)
  and clock report (register skew 0.868 ns at ss, port register skew
  0.420 ns in ``func``);
* ``slew_pins``: 416 pins over 0.5 ns at every corner and mode, all on
  the read data nets, none elsewhere;
* ``power_sources_check``: the committed feed points are the strap ends
  of ECO 1's database;
* ``eco1_views_compare``: the abstract ``bmx.lef`` and the pin order
  ``bmx.pins`` equal release 2.2's.

5. Release bars
===============

Release 2.2's release bars, ``signoff run signoff/bmx.toml --release
-j 3 --out build/signoff/base_release``, ran from 01:15 to 02:30 and
gave SIGNOFF FAIL with 29 checks passed and the electrical item failed,
on the same six slew items and 416 read data pins as the sign-off run:

::

  FAIL  electrical   13 of 19 items passed, 2368 s
  PASS  drc          3 of 3 items passed, 3210 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL bmx (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults

The release bars take no pending row, so the slew items that the
sign-off run gives as open fail here; every other check passes, and the
record check compares the run with the figures recorded for bmx and
passes (17 of 17).

ECO 1's release bars, ``signoff run signoff/bmx_eco1.toml --release -j 3
--out build/signoff/eco1_release``, ran from 02:24 to 03:36 and gave
SIGNOFF FAIL with 30 checks passed and the electrical item failed, on the
same six slew items and 416 read data pins:

::

  PASS  equiv        6 of 6 items passed, 573 s
  PASS  frozen       7 of 7 items passed, 588 s
  FAIL  electrical   13 of 19 items passed, 1386 s
  PASS  drc          3 of 3 items passed, 4363 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL bmx_eco1 (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults

Every other check passes, the record check among them (17 of 17).
