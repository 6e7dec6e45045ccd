==============================================================
e02: release 2.2 rebuilt, ECO 1 with the binner mend, judged
==============================================================

.. ---------------------------------------------------------------------------
.. e02_eco1_trial.rst : rebuilt release 2.2 and ECO 1 with the binner mend
.. ---------------------------------------------------------------------------

1. Run
======

The machine came with no build folder, so ``make gds`` rebuilt release
2.2 in a fresh clone of commit 727c18e (``/work/b14``) with an empty build
folder, at six threads a stage and twelve for routing. It started at 17:41
and wrote the GDS at 20:47 (3 h 06 min). The flow of release 2.2 is
unchanged since r17, and every sign-off figure of the rebuilt database
below equals r17's. The stage times are listed below against r17.

=========================  ==========  ==========
Stage                      r17 (s)     e02 (s)
=========================  ==========  ==========
cells, views, synthesis    179         about 240
floorplan to scan          35          23
global placement           1,664       1,404
stitch, repair, detail     153         118
clock tree                 666         593
clock tree repair          98          97
global routing             833         858
detailed routing           2,955       3,040
ECO                        4,177       3,663
touch                      1,102       1,007
final and stream           72          86
=========================  ==========  ==========

The checkout of commit 415cb15 then used that build folder for the rest,
by hand: ``make power_sources``, the sign-off run of release 2.2 with
``--record`` (section 2), its own checks (section 3) and the trials of
the ECO stage with the binner mend (section 4) and their sign-off
(section 5). The release run of release 2.3, one ``make signoff`` from a
clean checkout, was not made.

2. Release 2.2 signed off again
===============================

``signoff run signoff/bmx.toml -j 9 --record --out build/signoff/full``
gave SIGNOFF OPEN with 28 checks passed and electrical open on the 416
read data pins of every corner, as in r17. The figures that r17 also
gives are equal: setup +0.258 ns, hold +0.040 ns at ff, 131.99 mW, 43,104
timed endpoints. The record check wrote 15 figures to runs/signoff.csv in
place of r11's, so that the release run is compared with release 2.2's
own figures. The mutant check noted two survivors, the clock-gate test
pin and an equivalent inversion in ``u_regs.set_moving``.

The IR analysis now feeds each supply at the two ends of every met5 strap
alone (146 points on VPWR, 148 on VGND), where the top's grid joins the
straps. The points are written from the routed database by ``make
power_sources`` into ``signoff/bmx_power_sources.toml``, which both
sign-off configurations include, and ``make power_sources_check`` fails
when the committed points differ from those of the database signed off.

=====  ==========================  ==========================
Net    r17, whole strap (mV)       e02, strap ends (mV)
=====  ==========================  ==========================
VPWR   0.881 (0.05%)               7.25 (0.40%)
VGND   0.902 (0.05%)               6.77 (0.38%)
=====  ==========================  ==========================

Of the 3% per rail, 2.60% is left to the top. The macros' power is the
kit's typical view and ``power.macro_mw``, so both figures are estimates.

3. Own slew check
=================

The slew rows of signoff/pending waive the whole slew item of a mode and
corner, so ``make slew_pins`` now stands beside them. For each corner and
mode it reads the sign-off run's parasitics, lists every pin whose slew
exceeds the SDC's limit of 0.5 ns (``report_check_types``, each slew read
again in full), and fails on any pin that is not a ``dout1`` pin of a
macro or the D pin of the register such a pin drives. On the rebuilt
release 2.2 at ss in ``func`` it passed with 416 pins, all on the read
data nets. ``make slew_pins_bad`` adds a 1 pF load on ``apb_pready`` and
0.5 pF on a binner clock net (``tests/cases/slew_bad/loads.sdc``), and the
check failed with 24 more pins, the worst the ``apb_pready`` output
buffer at 4.23 ns and the binner leaf buffer at 0.82 ns.

``make own_checks`` on the rebuilt release 2.2 passed every check, from
21:40 to 22:20: the audit (404,798 instances, none off the list, 280 hold
buffers, 53.14% with taps), the scan shift of the eight chains (seven of
1,259 flops and one of 1,258), four-state, the views, the SRAM capture
hold (worst 0.358 / 0.545 / 0.604 ns at ss / tt / ff), the read report
and read data nets, the clock report (register skew 0.864 ns at ss),
``slew_pins`` at every corner and mode (416 pins, all on the read data
nets), ``slew_pins_bad`` and ``power_sources_check``. These are r17's
figures.

4. ECO stage
============

ECO 1 now carries the binner mend as well as the HELD flag. The mend
adds 17 cells: two pending flops on the binner's leaf clock, which a first
count update sets and the next two update entries clear, their
next-state logic, a compare of the access's bin with the entering bin,
and a gate spliced into the D input of ``u_binner.visible_q[1]``. The
trials are listed below.

=====  ===============================================  ==============================================
Trial  Seen                                             Change that followed
=====  ===============================================  ==============================================
1      stopped at the scan step: taken one at a time,   chains chosen for all new flops together
       the register unit's flops left no chain of the
       shortest length with a binner flop
2      stopped on the lockup latch of chain 0, which    the latch is passed over
       has no CLK pin
3      no choice kept the chains within one flop:       a base flop of the longest chain moves to a
       every binner flop lies on chain 5, so its two    shortest chain, ahead of a flop of its own
       new flops leave it two longer than the shortest  gate, from a place whose next flop has that
                                                        gate too
4      no flop of chain 5 shares a gate with chain 0    any chain of the shortest length may take it
5      ran in 2,170 s: setup +0.252 ns, hold +0.047     update flag through a buffer beside its
       ns, 465 data pins over the slew limit at ss      register, XNORs and the first-count gate of
       against 416. The moved cordic flop took its      drive 1, ``nand2_1`` on ECO 1's write data
       scan input through the base's buffers of a long  tap; a moved flop must take its scan input
       link, and the link across its gap ran 0.97 ns    from the flop ahead of it, and the move's cost
       from a new buffer there, through six diodes.     counts the link that closes behind it
       The binner's update flag read 0.66 ns with two
       select pins added, the address and bin nets
       0.51 to 0.54 ns with ``xnor2_2`` inputs, and
       ECO 1's write data tap 0.51 ns
6      stopped after its placement, since it moved the  the scan input rule above
       same cordic flop
7      see below                                        the ECO's own buffers kept out of the buffer
                                                        trees that inputs are taken from, and the
                                                        first-count gate of drive 2 again
8      ran in 2,468 s: setup +0.255 ns, hold +0.047     the compare's address inputs take a buffer of
       ns, 422 data pins over the limit at ss, the 416  their signal where its tree has one, never the
       read data pins and six on the net of address     address register
       bit 0 (0.52 ns), which gained an XNOR input;
       its route grew from 151 to 252 um
9      ran in 2,211 s: setup +0.258 ns, hold +0.049     the XNORs lie nearer their loads than their
       ns, 418 data pins over the limit at ss, the      drivers, the compare's two AND gates among
       other two on bit 5's XNOR output (1.15 ns),      their inputs, the hidden flag's gate of
       whose load lay towards ``visible_q[1]`` and      drive 4
       whose route ran 127 um
10     ran in 3,246 s with two antenna passes: setup    slew rounds on the routes (see below)
       +0.242 ns, hold +0.049 ns, 421 data pins over
       the limit at ss, the other five on ``net38210``
       (0.59 ns), a ``buf_2`` of bin bit 3 whose route
       grew from 25 um in the base to 280 um once it
       fed a new XNOR
11     see below                                        each round's edits after the global router's
                                                        incremental start (see below)
12     see below                                        none
=====  ===============================================  ==============================================

Trial 11 (commit 685b1b1) adds slew rounds after the first detailed
route: the routes are extracted, and each net over the limit at ss off
the SRAM read data nets is mended, a new cell that drives it by the next
drive, and a base net by moving its new loads onto a ``buf_4`` beside its
driver; the nets are routed again, at most twice. Its lines from
``build/eco1/flow/logs/6_final.log``:

::

  eco1: detailed route at 903 s
  eco1: slew round 1, 1 nets over the limit at ss off the read data nets: net38210
  eco1: net38210: 1 new loads moved onto eco1_slew_buffer_0 beside place38210
  eco1: slew round 1, 1 cells mended, 17 nets routed again at 1638 s
  eco1: slew round 2, 1 nets over the limit at ss off the read data nets: net38210
  eco1: net38210: 1 new loads moved onto eco1_slew_buffer_1 beside place38210
  eco1: slew round 2, 1 cells mended, 14 nets routed again at 2334 s
  eco1: antenna pass 1, 2 nets, 20 filler cells taken out beside their gates
  eco1: antenna pass 2, 2 nets, 23 filler cells taken out beside their gates
  eco1: setup 0.242 ns, hold 0.049 ns, 421 data pins over the slew limit at ss
  eco1: done at 3857 s

The rounds did not mend ``net38210``. With its XNOR input moved onto a
buffer 2 um from its driver, the net's pins are the base's but for that
one, and it still ran over the limit: the routed database shows it
leaving its pins' box at y = 437 um, running down met4 to y = 363 um,
across met3 and back up, where the base routed it in 25 um. The five
pins over the limit at ss are all on ``net38210``, at 0.52 ns: its
driver's output, its three base loads and the second round's buffer
input (a probe with ``report_check_types -max_slew`` on the stage's
extraction).

The cause is the order of the round's steps. A round made its edits and
then started the global router's incremental mode, which records only
the edits that follow its start, and routes only the nets whose pins
changed; taking a net's wire off and connecting a pin again does not
count as a change. So ``net38210`` kept the guides of the first route,
which had run it to the XNOR 50 um away by way of y = 359 um, and the
detailed router followed them. The guides in the databases before the
first round, after it and at the end are the same (36 guides within
952 to 1,014 um by 359 to 462 um). A probe on the database before the
first round, with the round's edits made after the start, gave the net
14 guides within 959 to 987 um by 435 to 449 um. The second round's
buffer, placed after the first on the same net, was a defect of the
round's rule, which now leaves a base net whose only new loads are the
stage's slew buffers.

Trial 12 (commit 348b3a6) makes each round's edits after the start.
Beside a release run that shared the machine, it ran in 4,447 s at six
threads:

::

  eco1: detailed route at 1731 s
  eco1: slew round 1, 1 nets over the limit at ss off the read data nets: net38210
  eco1: net38210: 1 new loads moved onto eco1_slew_buffer_0 beside place38210
  eco1: slew round 1, 1 cells mended, 17 nets routed again at 2897 s
  eco1: slew round 2, 0 nets over the limit at ss off the read data nets:
  eco1: antenna pass 1, 2 nets, 20 filler cells taken out beside their gates
  eco1: setup 0.242 ns, hold 0.049 ns, 416 data pins over the slew limit at ss
  eco1: done at 4447 s

The 416 pins are the read data pins alone. The stage added 47 cells and
two antenna diodes; the sign-off goal is now 47 cells added.


Trial 7 ran the script of commit e299a25 in 2,365 s at six threads, with
the base's own checks running beside it. Its lines from
``build/eco1/flow/logs/6_final.log``:

::

  eco1: 44 cells added, 17 of them in the binner at 34 s
  eco1: eco1_binner_mag_pending_reg behind u_binner_gate.u_gate on chain 5 ahead of u_binner.in_addr\[6\]_reg, chain length 1260
  eco1: eco1_binner_phase_pending_reg behind u_binner_gate.u_gate on chain 5 ahead of u_binner.in_upd_reg, chain length 1261
  eco1: u_cordic.stage_y\[3\]\[8\]_reg moved from chain 5 to chain 4
  eco1: 112 new and edited nets, 3891 nets over the new cells and 427 pins reached on met1 alone, 4003 nets routed again
  eco1: detailed route at 1328 s
  eco1: antenna pass 1, 1 nets, 14 filler cells taken out beside their gates
  eco1: setup 0.256 ns, hold 0.046 ns, 419 data pins over the slew limit at ss

It routed clean with no DRT-1231 and no restart and added 46 cells, two
of them scan link buffers, and one antenna diode. The flops of the HELD
flag went to chains 7 and 6 and the binner's two to chain 5, and one
cordic flop moved from chain 5 to chain 4, so that the chains hold 1,259
or 1,260 flops. Of the 419 pins over the slew limit at ss, 416 are the
read data pins and three lie on the net of ``eco1_binner_first_count``,
whose ``nor3b_1`` drives two loads at 0.52 ns.


5. Sign-off of ECO 1
====================

The sign-off run of trial 7 (``signoff run signoff/bmx_eco1.toml -j 10
--record``) was stopped after its structure check failed:

::

  FAIL  structure    6 of 7 items passed, 96 s
          fail loop: 1 combinational loops not listed under [[allow]] what = "loop": (eco1_binner_update)

The new buffer of the update flag is a ``buf_2`` on the flag's net, so
the step that takes each input from the nearest buffer of its signal
found the buffer's own output nearest to it and connected its input
there. The fix keeps the ECO's own cells out of those buffer trees, and
a query of trial 8's placed database shows the buffer's input on
``u_binner.in_upd`` again. The run wrote no record, since it was stopped.

A run of the frozen and goal checks alone on trial 7's database
(``--only frozen,goals``) passed frozen (7 of 7): 46 cells added, none
removed, resized or moved, 2,704 nets rerouted, and four clock tree
changes within the exception (the new flops as sinks). The goal check
failed there only on the figures that a partial run does not measure.

On trial 11's database (commit 685b1b1, with the goal of 48 cells added
of commit 11dc10d) the whole run ``signoff run
signoff/bmx_eco1.toml -j 9 --record --out build/signoff/eco1_full`` ran
from 03:19 to 04:04 and gave SIGNOFF OPEN, with 29 checks passed and
electrical open:

::

  PASS  structure    7 of 7 items passed, 101 s
  PASS  bench        16 of 16 items passed, 236 s
  PASS  equiv        6 of 6 items passed, 308 s
  OPEN  electrical   13 of 19 items passed, 497 s
          fail slew/func/ss_100C_1v60: 421 pins over; worst ... dout1[14] 1.412 ns (at most 0.5) ...
  PASS  frozen       7 of 7 items passed, 509 s
  PASS  lvs          10 of 10 items passed, 1523 s
  PASS  drc          3 of 3 items passed, 2691 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN bmx_eco1 (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

Equivalence of the ECO netlist with the mended RTL, the bench with test
``first_update``, DRC, LVS and the frozen check (48 cells added, none
removed, resized or moved, 2,724 nets rerouted) pass. Its figures against
release 2.2 rebuilt (section 2):

================================  ==============  ==============
Figure                            release 2.2     ECO, trial 11
================================  ==============  ==============
setup slack, ss                   +0.258 ns       +0.258 ns
hold slack, ff                    +0.040 ns       +0.043 ns
power at tt on the workload       131.99 mW       131.89 mW
IR drop, strap ends               0.40 %          0.40 % (7.25 mV)
register skew, ss                 0.864 ns        0.868 ns
port register skew, ss, func      0.423 ns        0.421 ns
port register skew, ss, shift     0.470 ns        0.474 ns
clock-pin slew, tt                135.2 ps        137.9 ps
synthesized cells                 67,455          67,328
coverage, lines and branches      98.3 %, 97.5 %  98.3 %, 97.6 %
mutants                           96.7 %, 95 %    96.7 %, 100 %
================================  ==============  ==============

The electrical item is open at ss in both modes on 421 pins: the 416
pins of the read data nets, which the pending rows give, and the five
pins of ``net38210`` at 0.52 ns (section 4), which the rows' reasons name
as a miss of the ECO. At tt and ff it is the 416 pins alone. The record
check wrote these figures to runs/signoff.csv in place of e01's. Power
and IR rest on the macros' typical view, so they are estimates. The port
register skew is 0.421 ns in ``func`` against 0.5 ns and 0.474 ns in
``shift`` against 1.5 ns; the sign-off figure ``port_skew_ns`` is the
worse of the two modes, 0.470 ns in release 2.2 and 0.474 ns here.

``make own_checks_eco1`` ran from 04:06 to 04:50. Every check passed but
``slew_pins``: the audit (404,800 instances, none off the list, 280 hold
buffers, 53.15% with taps), the scan shift of the eight chains (1,259 or
1,260 flops each, the moved cordic flop among them), four-state with ID
0x424D5802, the views and their timing, the SRAM capture hold (worst
0.358 / 0.544 / 0.604 ns at ss / tt / ff), the read report and read data
nets, the clock report (register skew 0.868 ns at ss),
``power_sources_check`` and the comparison of the abstract and pin order
with release 2.2's (equal). ``slew_pins`` failed at ss in both modes on
the five pins of ``net38210``, worst ``_070588_/A1`` at 0.522 ns, and
passed at tt and ff with the 416 read data pins alone.

On trial 12's database (commit 348b3a6, goal of 47 cells added) the
whole run ``signoff run signoff/bmx_eco1.toml -D
flow=build/eco1_t12/flow -j 4 --out build/signoff/eco1_t12``, without
``--record``, ran from 16:03 to 17:22 beside the release run r19 and gave
SIGNOFF OPEN, with 30 checks passed and electrical open on the read data
pins alone:

::

  PASS  frozen       7 of 7 items passed, 874 s
  PASS  bench        16 of 16 items passed, 1246 s
  PASS  equiv        6 of 6 items passed, 1294 s
  OPEN  electrical   13 of 19 items passed, 1449 s
  PASS  slack        48 of 48 items passed, 1458 s
  PASS  lvs          10 of 10 items passed, 2568 s
  PASS  ir           2 of 2 items passed, 3102 s
  PASS  drc          3 of 3 items passed, 4515 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN bmx_eco1 (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults

The electrical item's six slew rows give 416 pins at every corner, worst
1.412 / 0.961 / 0.764 ns at ss / tt / ff on a ``dout1`` pin. Setup is
+0.258 ns and hold +0.043 ns, power 131.89 mW, IR 0.40% (7.25 mV) at the
strap ends, register skew 0.868 ns at ss, port register skew 0.420 ns in
``func`` and 0.474 ns in ``shift``, and the goal check counts 47 cells
added and none moved or removed. Its figures equal those recorded from
trial 11 within the record check's bounds (17 of 17).

``make own_checks_eco1`` on trial 12 (its folders moved to
``build/eco1`` and ``build/signoff/eco1_full``, where the target reads
them) ran from 17:25 to 18:07, and every check passed: the audit
(404,799 instances), the scan shift of the eight chains (1,259 or 1,260
flops each), four-state with ID 0x424D5802, the views and their timing,
the SRAM capture hold (worst 0.358 / 0.544 / 0.604 ns at ss / tt / ff),
the read report and read data nets, the clock report (register skew
0.868 ns at ss), ``slew_pins`` (416 pins over at every corner and mode,
all on the read data nets, none elsewhere), ``power_sources_check`` and
the comparison of the abstract and pin order with release 2.2's (equal).

6. What was not done
====================

* The release run within this run. A release run of commit 3782b1b was
  started at 00:15 in a fresh clone and stopped at 02:01 during the
  base's detailed routing, once trial 9 had shown that its ECO stage
  would leave a net over the slew limit. The release run is r19.
* A sign-off run of trial 12 with ``--record``: the record is written by
  the release run's sign-off runs.
