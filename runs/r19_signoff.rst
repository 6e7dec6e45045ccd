=======================================================
r19: release run of release 2.3, stopped before its end
=======================================================

.. ---------------------------------------------------------------------------
.. r19_signoff.rst : run r19 of bmx, make signoff from a clean checkout
.. ---------------------------------------------------------------------------

1. Run
======

``make signoff`` was started at 14:33 in a fresh clone (``/work/r19``)
of commit fb2acac with an empty build folder, at six threads a stage,
twelve for detailed routing and the base's ECO and touch stages, and six
for ECO 1's stage. While the base's stages ran, the clone was moved
forward by ``git pull --ff-only`` twice: at 16:03 to commit 348b3a6
(during global routing), which changes ECO 1's stage script, its goal of
cells added, and the Makefile so that both sign-off runs write the
record; and at 18:08 to commit 22ded75 (during the base's ECO stage),
which changes the pending rows of ECO 1 and run records. No file that a
base stage reads changed, and every base database up to ``6_final.odb``
is byte for byte equal to release 2.2 rebuilt in run e02 (section 2).
The sign-off target's later steps are run by sub-makes, which read the
Makefile of 348b3a6. Nothing was done by hand in the clone besides the
two pulls.

The run was stopped by hand at 19:56 (``kill`` of its process group),
during its second step, since the second step and ECO 1's own checks
could not end before the session's landing: the base's own checks had
passed the audit, the scan shift of the eight chains and four-state and
were writing the views, and ECO 1's sign-off run, started at 19:51, had
passed lock, design, size, structure and bench. ECO 1's own checks and
the release bars (``signoff run --release``) were not reached. The release run is
therefore not complete, and release 2.3 is not declared on it.

=========================  ==========  ======================================
Stage                      r19 (s)     Note
=========================  ==========  ======================================
cells, views, synthesis    193         1_synth.v at 14:36:41
floorplan to scan          36
global placement           2,311
stitch, repair, detail     174         ``3_4_detail.odb`` equal to e02's
clock tree                 1,057
clock tree repair          196         database equal to e02's
global routing             1,101       database equal to e02's
detailed routing           4,233       database equal to e02's
ECO                        4,225
touch                      1,323
final and stream           82          ``6_final.odb`` equal to e02's
release 2.2 sign-off run   3,430       18:42 to 19:39, beside ECO 1's stage
=========================  ==========  ======================================

Stage times come from the databases' times in the clone. The machine ran
trial 12's sign-off run and own checks of run e02 beside the base's
stages until 18:07, so r19's stage times are longer than those of e02's
``make gds`` (3 h 06 min to the GDS against 4 h 09 min here).

2. Release 2.2 in the release run
=================================

``cmp`` of r19's databases with those of release 2.2 rebuilt in run e02
(``build/flow`` of e02) finds ``3_4_detail.odb``,
``4_2_cts_repair.odb``, ``5_1_route_global.odb``,
``5_2_route_detail.odb`` and ``6_final.odb`` equal. The GDS files differ
in bytes and were not compared shape by shape.

Its sign-off run, ``signoff run signoff/bmx.toml -j 9 --record --out
build/signoff/full``, ran from 18:42 to 19:39 and gave SIGNOFF OPEN with
28 checks passed and electrical open on the six slew items alone:

::

  PASS  bench        16 of 16 items passed, 251 s
  PASS  equiv        6 of 6 items passed, 325 s
  OPEN  electrical   13 of 19 items passed, 544 s
  PASS  slack        48 of 48 items passed, 552 s
  PASS  clocks       16 of 16 items passed, 860 s
  PASS  power        4 of 4 items passed, 947 s
  PASS  ir           2 of 2 items passed, 1149 s
  PASS  lvs          10 of 10 items passed, 2030 s
  PASS  drc          3 of 3 items passed, 3430 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN bmx (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The slew items give 416 pins at every corner in both modes, worst
1.412 / 0.961 / 0.764 ns at ss / tt / ff on a ``dout1`` pin, the read
data pins that the pending rows give. Setup is +0.258 ns and hold
+0.040 ns, power 131.99 mW, IR 0.403% (7.25 mV) at the strap ends,
register skew 0.864 ns at ss and port register skew 0.423 ns in
``func`` (0.470 ns in ``shift``), the figures of e02. The record it
wrote to runs/signoff.csv for bmx is byte for byte the one that e02's
sign-off run had written (``git diff`` of the file in the clone is
empty). Power and IR rest on the macros' typical view, so they are
estimates.

3. ECO 1 in the release run
===========================

ECO 1's stage ran beside the base's sign-off run, from 18:45, on the
script of commit 348b3a6:

::

  eco1: 113 new and edited nets, 3891 nets over the new cells and 427 pins reached on met1 alone, 4004 nets routed again
  eco1: slew round 1, 1 nets over the limit at ss off the read data nets: net38210
  eco1: net38210: 1 new loads moved onto eco1_slew_buffer_0 beside place38210
  eco1: slew round 1, 1 cells mended, 17 nets routed again at 2570 s
  eco1: slew round 2, 0 nets over the limit at ss off the read data nets:
  eco1: antenna pass 1, 2 nets, 20 filler cells taken out beside their gates
  eco1: setup 0.242 ns, hold 0.049 ns, 416 data pins over the slew limit at ss
  eco1: done at 3886 s

The stage ended at 19:48 and its GDS at 19:50. ``cmp`` finds its placed
database, the databases of both slew rounds, ``6_final.odb``,
``6_final.def``, ``6_final.v`` and its list of new cells equal to those
of trial 12 of run e02, which ran the same script on e02's equal base
database at the same thread count. The 416 pins over the slew limit at
ss on the stage's extraction are the read data pins alone.

4. What the run did not reach
=============================

* The base's own checks from the views on, and ECO 1's sign-off run
  after bench, which had started at 19:51 and were stopped with the run.
* ECO 1's own checks.
* ``signoff run --release`` on either configuration. On release 2.2 it
  fails on the open electrical item, as in r17, since the release bars
  take no open item.

The same ECO stage script, on a base database equal to this one, was
signed off with SIGNOFF OPEN in trial 12 of run e02, and every own check
of ECO 1 passed there (runs/e02_eco1_trial.rst, section 5). The stages
that remain can be run in this build folder with the same ``make
signoff``, which redoes no stage whose inputs' content is unchanged, but
that would be a release run in steps, not one command.
