======================================================
r22: ECO 1 on the mended base, own checks and sign-off
======================================================

.. ---------------------------------------------------------------------------
.. r22_antenna_eco1.rst : run r22 of bmx, ECO 1 on run r21's mended base
.. ---------------------------------------------------------------------------

1. Run
======

The machine kept run r21's build folder, so release 2.2 with the
antenna stage (r21's ``6_final.odb`` and GDS, made by commits c914a38
and earlier) was not built again. Every step below ran in the project's
checkout on main, with the make targets named, at six threads for ECO
1's stage and six or eight jobs for each sign-off run.

=====================================  ===========  ====================================
Step                                   Time         Result
=====================================  ===========  ====================================
reproduction of r21's overlap          20:17-20:30  section 2, mended in 7852ba5
``make eco1_layout``, first            20:22-21:41  stage done; section 4
``make own_checks`` (base)             20:22-21:10  every check passes; section 3
``make signoff_base``                  21:11-22:14  SIGNOFF OPEN, 28 passed; section 3
``make antenna_layers``, ECO 1 first   21:49-21:50  PASS; section 4
``make signoff_eco1``, first           21:48-22:37  clocks fail at tt, stopped; section 4
``make eco1_layout``, second           22:26-23:17  commit 3fd3727; section 5
``make signoff_eco1``, second          00:13-02:10  SIGNOFF OPEN, 29 passed; section 6
``make own_checks_eco1``, two parts    00:13-01:50  every check passes; section 6
=====================================  ===========  ====================================

2. ECO 1's overlap after fill
=============================

In run r21, ECO 1's stage failed at ``check_placement`` after fill with
DPL-0033, one overlap. The same sequence was replayed on r21's
``6_final_slew_2.odb``, the stage's database before its antenna pass:
``repair_antennas`` (three diodes), then a diode made at the mend's site
(1039.14, 342.72), then ``filler_placement``. ``check_placement
-verbose`` then reports the diode overlapping ``FILLER_122_2237``: the
detailed placer keeps the site map that it built for the antenna repair,
which lacks any cell made after it, so fill put a filler over the mend's
diode. With a ``check_placement`` between the diode and fill, which
builds the map again from the database, fill placed 93 fillers and the
check after it passed. Commit 7852ba5 runs that check before fill, with
a verbose report of each check.

3. The mended base: own checks and sign-off
===========================================

``make own_checks`` on r21's ``6_final.odb`` exited 0, with no check
failing:

- audit: 404,827 instances, none off the approved list; 280 hold buffers,
  0.165% of the standard-cell area; 53.14% of the L with taps.
- scan shift: eight chains of 1,258 or 1,259 flops, each PASS.
- four-state: 2,144 output samples known after reset.
- views and their timing: 0 failures at each corner.
- SRAM capture hold: 0.358 / 0.545 / 0.604 ns at ss / tt / ff.
- read report: setup +0.305 ns from the latest falling edge (lane 1,
  part 1), high pulse slack +0.222 ns from the earliest, ``csb0`` hold
  +0.199 ns at ff.
- read data nets and clock report.
- slew_pins: 416 pins over 0.5 ns at every corner and mode, all on the
  read data nets, 0 elsewhere; slew_pins_bad fails its bad case as it
  should.
- power_sources_check.
- antenna_layers: 83,523 nets judged, 0 islands over the limit;
  antenna_layers_bad fails net ``bad`` on met3 alone.

``make signoff_base SIGNOFF_SIDE_JOBS=6`` (``signoff run
signoff/bmx.toml -j 6 --record``) gave:

::

  PASS  antenna      1 of 1 items passed, 568 s
  OPEN  electrical   13 of 19 items passed, 846 s
  PASS  lvs          10 of 10 items passed, 1792 s
  PASS  drc          3 of 3 items passed, 3653 s
  SIGNOFF OPEN bmx (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Electrical is open on the 416 read data pins alone (1.412 / 0.961 /
0.764 ns at ss / tt / ff). Setup +0.258 ns, hold +0.040 ns (ff), power
131.99 mW (68.29 mW in the macros' typical view, an estimate), IR 0.403%
(7.25 mV) at the strap ends, port register skew 0.423 ns in ``func``
and 0.470 ns in ``shift``, clock-pin slew 135.2 ps at tt, coverage
98.3% of lines and 97.5% of branches, mutants 96.7% and 95%. Its record
replaced the rows of bmx in runs/signoff.csv: cell area 849,042 um2
(r20: 848,909), hold 0.040206 ns, setup 0.258259 ns, 131.987 mW, wire
3,427,060 um.

4. ECO 1, first stage (commit 7852ba5)
======================================

The stage ran in 4,704 s. Its slew round 1 mended two nets (the
first-count gate to ``nor3b_4``, and a ``buf_4`` for three new loads of
``u_regs.word_r[0]``), round 2 found none; the antenna pass added three
diodes; the mend found one island, ``eco1_net_window_held`` at 379.9
against 400 on met3 (over the limit less 10%), put one diode beside
``eco1_window_slot/C`` and found none in its second round. Fill placed
93 fillers and ``check_placement`` passed. The stage's extraction gave
setup +0.246 ns, hold +0.050 ns and 416 pins over the slew limit at ss.

``make antenna_layers`` on its ``6_final.odb``: 83,570 nets judged, 0
islands over the limit. The four nets of the fault report read as on
the base (section 6).

Its sign-off run (``-j 8 --record``) failed the clocks group:

::

  FAIL  clocks       14 of 16 items passed, 1054 s
          fail slew/func/tt_025C_1v80: 153.29 ps (at most 150), u_binner.bin_valid[31]_reg/CLK; 22 of 10079 pins over
          fail slew/shift/tt_025C_1v80: 153.29 ps (at most 150), u_binner.bin_valid[31]_reg/CLK; 22 of 10079 pins over

The 22 pins are on ``clknet_leaf_17_u_binner.clk``, the leaf of
``u_binner.sample_first``, on which the stage put the binner's two
pending flops. They were placed 24 and 28 um from their targets, at y =
473.28 um, above the leaf's sinks (421.6 to 451.5 um). The ECO routed
the leaf again, from 279 um on met1 to met3 to 442 um on met1 to met4,
reaching down to y = 398.8 um, and its wire capacitance went from 45 to
82 fF at tt. OpenSTA on the sign-off run's tt parasitics gives 152 ps at
the ``clkbuf_16``'s output and up to 153.3 ps at the pins, against
114.4 ps on the base. The run was stopped at 22:37, before its DRC and
LVS, and its record was not written.

Commit 3fd3727 puts each new flop on the leaf, among those that its
leaf's parent clock buffer drives, whose driver lies nearest it. For
the pending flops that is ``clknet_leaf_14_u_binner.clk`` (driver at
960.0, 470.6 um, sinks over 454 to 498 um), and for the HELD flag's flop
``clknet_leaf_34_u_regs.clk``; the interrupt enable's flop keeps its
leaf. Leaves 17 and 33 keep their base pins, so the ECO leaves their
routes.

5. ECO 1, second stage (commit 3fd3727)
=======================================

The stage ran in 3,053 s. It moved three flops to the nearest leaf:

::

  eco1: eco1_flags_held_reg clock from clknet_leaf_33_u_regs.clk to clknet_leaf_34_u_regs.clk
  eco1: eco1_binner_mag_pending_reg clock from clknet_leaf_17_u_binner.clk to clknet_leaf_14_u_binner.clk
  eco1: eco1_binner_phase_pending_reg clock from clknet_leaf_17_u_binner.clk to clknet_leaf_14_u_binner.clk
  eco1: slew round 1, 0 nets over the limit at ss off the read data nets:
  antenna_mend: eco1 round 1: 1 islands over the limit less 10% in 83569 nets
  antenna_mend: eco1 round 2: 0 islands over the limit less 10% in 83569 nets
  eco1: setup 0.249 ns, hold 0.047 ns, 416 data pins over the slew limit at ss

No net off the read data nets was over the slew limit at ss after the
first route, so no slew round edited anything, and ``check_antennas``
found no violation, so the stage's antenna pass made no diode. The mend
put one diode beside ``eco1_window_slot/C`` (``eco1_net_window_held``,
379.9 against 400 on met3), and fill and ``check_placement`` passed.
The stage added 46 cells and that diode: the goal in
signoff/bmx_eco1.toml is now 46 cells added, since it counted the slew
round's buffer of runs r20 and e02, which this layout does not need.

6. ECO 1's sign-off and own checks
==================================

``make signoff_eco1 SIGNOFF_JOBS=10`` (``signoff run
signoff/bmx_eco1.toml -j 10 --record``):

::

  PASS  antenna      1 of 1 items passed, 388 s
  OPEN  electrical   13 of 19 items passed, 527 s
  PASS  frozen       7 of 7 items passed, 671 s
  PASS  clocks       16 of 16 items passed, 999 s
  PASS  lvs          10 of 10 items passed, 1870 s
  PASS  drc          3 of 3 items passed, 3252 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF OPEN bmx_eco1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

Electrical is open on the 416 read data pins alone. Setup +0.258 ns,
hold +0.042 ns (ff), clock-pin slew 137.5 ps at tt (leaf 14 of the
binner, which now holds the pending flops; OpenSTA on the run's tt
parasitics gives leaf 17 113.7 ps), port register skew 0.424 ns in
``func`` and 0.475 ns in ``shift``, 131.89 mW (68.27 mW in the macros'
typical view, an estimate), IR 0.403% (7.25 mV), 46 cells added and none
moved or removed, coverage 98.3% of lines and 97.6% of branches,
mutants 96.7% and 100%. Its record replaced the rows of bmx_eco1 in
runs/signoff.csv.

``make own_checks_eco1`` ran in two parts, each exiting 0 with no check
failing: audit, scan shift, four-state and antenna_layers from 00:13,
and the checks that read the sign-off run's parasitics and timing once
they were written (views and their timing, capture hold, read report,
read data nets, clock report, slew_pins, power_sources_check and the
views compare).

- audit: 404,827 instances, none off the list; 53.15% with taps.
- scan shift: chains of 1,259 or 1,260 flops, each PASS.
- four-state: 2,144 output samples known after reset.
- antenna_layers: 83,569 nets judged, 0 islands over the limit; the
  worst at 4,695.6 against 5,225.5 on met4 (net43663, 89.9%). The four
  nets of the fault report: net43214 4,206.4 / 5,225.5 (80.5%), net43991
  751.0 / 4,703.8 (16.0%), net42314 3,609.5 / 4,351.8 (82.9%), net40281
  3,627.8 / 4,530.0 (80.1%) on the first stage's database; the second
  stage's were not read net by net.
- capture hold 0.358 / 0.544 / 0.604 ns; read setup +0.306 ns from the
  latest edge (lane 1, part 1); high pulse slack +0.221 ns; ``csb0`` hold
  +0.199 ns at ff.
- slew_pins: 416 pins over at every corner and mode, all on the read
  data nets, 0 elsewhere.
- abstract (``bmx.lef``) and pin order equal to release 2.2's.

7. Open
=======

- The mended layouts had no release run and are not declared as
  releases; releases 2.2 and 2.3 stand on r17 and r20, whose GDS keeps
  the four nets over the antenna limit.
- As before: the read data slew rows, sram_read_sense, sram_pin_slew and
  mutant_survivors.
