============================================
r21: antenna stage on release 2.2 and ECO 1
============================================

.. ---------------------------------------------------------------------------
.. r21_antenna.rst : run r21 of bmx, the antenna check and its mending stage
.. ---------------------------------------------------------------------------

1. Run
======

The machine came with no build folder. ``make gds`` was started at 11:13
in the project's checkout at commit e0de6c6 (release 2.3, run r20) with
an empty build folder, at six threads a stage and twelve for detailed
routing and the base's ECO and touch stages. No file that those stages
read was changed while they ran, so their databases are those of a
clean rebuild of e0de6c6. That run was stopped at 14:26, once
``5_4_touch.odb`` was written, during its ``6_final`` stage.
``make signoff`` was then started twice from the same checkout: at 14:26
on the scripts of commit b649c79 (section 3, stopped at 15:35) and at
15:35 on those of commit c914a38 (sections 4 to 6). Stage times come
from the logs and the databases' times.

=========================  ===========  =====================================
Stage                      Time         Note
=========================  ===========  =====================================
cells, views, synthesis    11:13-11:16
floorplan to stitch        11:16-11:45
detail to route_global     11:45-12:12
detailed routing           12:12-13:02  three antenna rounds
ECO                        13:02-14:15  one round
touch                      14:15-14:26
5_5_antenna, first         14:26-14:53  100 diodes, stopped (section 3)
5_5_antenna, second        15:35-16:06  47 diodes, 2 buffers (section 4)
final and stream           16:06-16:08
=========================  ===========  =====================================

2. The fault and its cause
==========================

Four nets of release 2.3's GDS break the kit's side-area antenna ratio
on met3 or met4, while the sign-off's antenna check, which is
``check_antennas``, passes them. ``check_antennas -verbose -net
net43991`` on ``5_2_route_detail.odb`` gives the met3 island of the gate
``u_binner_gate.u_gate/SCE`` a side-area ratio of 903.15 against
2,773.88, and lists the diode ``route_diode_157`` on the same island as
a pin with the same ratios. The island's side area is 536.2 um2 (section
below), and 536.2 / 903.15 = 0.594 um2, the gate's 0.159 um2 and the
diode's 0.4347 um2 together: the kit's LEF gives the ``DIODE`` pin of
``sky130_fd_sc_hd__diode_2`` an ANTENNAGATEAREA as well as its
ANTENNADIFFAREA, and the check takes it as gate. A diode on a gate's
island then divides the ratio instead of adding only its diffusion to the
limit, so the flow's repair stops after one or two diodes, and the check
passes what the rule does not.

The new own check ``make antenna_layers`` (scripts/antenna_layers.py)
judges each island of each net on each metal layer from the shapes that
exist when that layer is etched: the net's wires and vias on that layer
and below, the cuts below it, and the pin shapes, the SRAMs' among them,
as metal. Gate area comes from the LEFs (the SRAM's run-time copy gives
each input pin 0.06 um2), with none for a diode cell, and the diffusion
of drivers and diodes counts only in the island that their own metal
joins. Its ratios and limits were compared with ``check_antennas
-verbose`` on net194 of the flow's ``gcd`` routed on sky130hd (met1
before a diode was added to it, met1 and met2 after) and on the bad case
below, and agree to the digits printed. On this run's databases it gives the
four nets as follows.

========  ====================================  =====  =============  =================  =================
Net       Gate                                  Layer  Issue (GDS)    5_4_touch.odb      6_final.odb
========  ====================================  =====  =============  =================  =================
net43214  ``g_lane[0].u_lane_gate.u_gate/SCE``  met3   4,668 / 3,661  4,649.3 / 3,660.6  4,206.4 / 5,225.5
net43991  ``u_binner_gate.u_gate/SCE``          met3   3,425 / 2,774  3,392.7 / 2,773.9  751.2 / 4,703.8
net42314  ``scan_out_gate_2/A``                 met4   3,893 / 3,308  3,877.2 / 3,308.5  3,609.5 / 4,351.8
net40281  ``_071910_/A``                        met3   4,045 / 3,487  4,012.9 / 3,486.7  3,617.4 / 4,530.0
========  ====================================  =====  =============  =================  =================

Each pair is the ratio and its limit; the last column is the base's
final database of section 4. The limits agree with the measurement on
the GDS, and the check's ratios read 0.4 to 1.0% under it, so the 10%
margin of the mending stage covers that difference. The check also
finds four islands that the list does not name, three on SRAM data pins
(``net43904`` at 9,792 against 5,226 on ``din0[1]`` of lane 1, part 1,
with the LEF copy's 0.06 um2 of gate) and ``net42324`` at 3,731
against 3,487 on a scan input.

``make antenna_layers_bad`` runs the check on tests/cases/antenna_bad,
two routed nets written by hand. Net ``bad``'s gate hangs on 300 um of
met3 that its driver joins only through met4; the check fails it on met3
alone (2,450.7 against 400; with the driver counted the limit would be
about 2,740) and passes net ``ok``, the same wires in the other order.
``check_antennas`` gives the same 2,450.73 against 400 there.

3. First mending stage (stopped)
================================

Stage ``5_5_antenna`` (flow/antenna_mend.py) runs between the touch
stage and fill. Each island over its limit less 10% takes the diodes
that raise its PWL limit to its ratio plus 10%, beside the island's
first gate pin; the touched nets are routed again from new guides, and
the check runs again, three rounds at most. The first stage, on commit
b649c79, added 100 diodes in three rounds (27 min) and left no island
over the limit; ``check_antennas`` found none either. Its ``6_final``
database passed ``make antenna_layers``.

It also put 33 diodes beside ``din0[1]`` of lane 1, part 1 (net43904, 45
loads on one buf_8), and the sign-off's extraction gave that pin
0.532 ns at ss in ``func``, a slew miss off the read data nets
(``scripts/slew_pins.tcl``: 417 pins over, one elsewhere). ECO 1's slew
round could not mend it either, since the net has no new load. Both
sign-off runs and ECO 1's stage were stopped at 15:35.

Commit c914a38 gives a gate whose island needs more than 12 diodes a
``buf_4`` beside it instead, which drives that gate alone; the write
data path there has 10.5 ns of setup slack at ss.

4. Mending stage of commit c914a38
==================================

The second stage ran from 15:35 to 16:06 (1,844 s at twelve threads,
with CI's run beside its first round):

::

  antenna_mend: stage round 1: 11 islands over the limit less 10% in 83521 nets
  antenna_mend: stage round 2: 1 islands over the limit less 10% in 83523 nets
  antenna_mend: stage round 3: 0 islands over the limit less 10% in 83523 nets
  antenna_mend: 49 diodes added in 1844 s; check_antennas 0 violations

Its last line counts every new cell as a diode: round 1 added 42
diodes beside nine gates and a ``buf_4`` beside each of two SRAM data
pins (``din0[10]`` of lane 0, part 1, which needed 20 diodes, and
``din0[1]`` of lane 1, part 1, which needed 33), and round 2 added five
more diodes on net32110, whose new route had raised its met3 ratio from
3,332 to 4,115. That makes 47 diodes and 2 buffers. The largest move in
legalization was 20.4 um in the first stage; this stage's moves were
not read.

On ``6_final.odb`` (16:07), ``make antenna_layers`` passes: 83,523 nets
judged, no island over its limit, 39 islands over 70% of it. The four
listed nets stand at 80.5%, 16.0%, 82.9% and 79.9% of their limits
(section 2). The nearest island is net43663 on ``din0[17]`` of lane 0,
part 0, at 4,695.6 against 5,225.5 (89.9%), one the stage's margin left
alone. ``scripts/slew_pins.tcl`` at ss in ``func`` on the sign-off
run's extraction passes: 416 pins over 0.5 ns, all on the read data
nets.

5. Sign-off of the mended base
==============================

``signoff run signoff/bmx.toml -j 9 --record --out build/signoff/full``,
run by ``make signoff`` from 16:08, gave SIGNOFF OPEN, 28 passed,
electrical open (the slew of the read data pins, the pending rows); the
antenna check (``check_antennas``), DRC and LVS passed. Setup +0.258 ns
(``func``, ss), hold +0.040 ns (ff), power 131.99 mW (68.29 mW in the
macros' typical view, an estimate), IR 0.403% (7.25 mV), register skew
0.864 ns, port register skew 0.470 ns: release 2.2's figures. The record
it wrote for bmx was not kept, since the failed ECO 1 run below also
rewrote runs/signoff.csv; the committed rows are r20's, with the same
figures.

6. ECO 1 on the mended base (failed)
====================================

ECO 1's stage ran its slew rounds, its antenna passes and then the new
mend, which found one island in round 1, added one diode and left none
in round 2 (``antenna_mend: eco1 round 2: 0 islands``). Fill then placed
94 filler cells and ``check_placement`` failed with DPL-0033 (one
overlap), so the stage wrote no database. ECO 1's sign-off run therefore
failed on its missing files (SIGNOFF FAIL, 6 passed), and ``make
own_checks_eco1`` started the stage again; the run was stopped at 19:21.
Which cell overlapped was not read in this run; run r22 found it
(r22_antenna_eco1.rst, section 2). The base's own checks were not
reached.

7. Open at the end of the run
=============================

Run r22 (r22_antenna_eco1.rst) traced the overlap, laid ECO 1 out on
this run's base, and made the sign-off runs and own checks of both
layouts. At the end of r21 these were open:

- ECO 1's stage on the mended base: the overlap after fill.
- ECO 1's sign-off run and own checks, and the base's own checks, on
  the mended layouts.
- The release of the mended layouts; until then release 2.3's GDS of r20
  stands with the four nets over the antenna limit.
