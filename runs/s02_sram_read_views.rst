==============================================
s02: SRAM read decks for the per-corner views
==============================================

.. ---------------------------------------------------------------------------
.. s02_sram_read_views.rst : SRAM decks behind the timing views
.. ---------------------------------------------------------------------------

1. Run
======

The read of port 1 of ``sky130_sram_1kbyte_1rw1r_32x256_8`` was simulated
again in ngspice 45 with the method of run s01: the kit's netlist with the
array reduced, and the line capacitance of the bit cell layout lumped on
every bit and word line. Three things are new. Port 0 writes on every
edge while port 1 reads (``--busy``), since the lanes write on most
cycles. Bit b of ``dout1`` carries 2, 5, 12 or 30 fF (b mod 4,
``--loads``), so the views get a load table. Every ``dout1`` bit of every
read is checked at the capture edge, and every cell of the kept rows at
the end of every cycle. A read is right when the pin is above 90% or below
10% of the supply at the next rising edge.

Three plans were run. In the first, port 0 writes the other word of the
row that port 1 reads, which is the hardest case for the cell. In the
second (``--apart``), rows 0 and 1 are kept and port 0 always writes the
row that port 1 does not read. In both, each read returns the word
written on the edge before. The third (``--idle``) is a control with port
0 deselected, in which port 1 reads the four words of rows 0 and 1 in
turn. In every plan each bit is read as a 1 after a 0 and as a 0 after a
1, and six edges are simulated.

The fast corner's operating point did not converge by source stepping in
23 minutes (``.option gminsteps=0``, stopped). Its decks use ngspice's
transient operating point instead (``--start optran``, written into the
deck as ``optran 0 0 0 10p 10n 2n``), which ramps every source from 0 over
2 ns with the cells at their initial values and settles for 10 ns before
the transient starts. It converged in every ff deck.

Every deck was one ngspice process on one core, run as ``python3
scripts/sram_read_access.py --wire --busy --loads [--apart] --high H
--corner C``. The summary ``flow/sram_timing.json`` was written from the
results with ``--figures``. The decks are listed below with their results.

================  =========  ==========  ========  ===========  ==========
Corner            Port 0     High (ns)   Time (s)  Reads right  Cells right
================  =========  ==========  ========  ===========  ==========
ss_100C_1v60      same row   2.5         1,008     96 of 192    384 of 384
ss_100C_1v60      same row   3.0         1,021     96 of 192    384 of 384
ss_100C_1v60      same row   3.5         1,028     96 of 192    384 of 384
ss_100C_1v60      same row   4.0         976       96 of 192    288 of 384
ss_100C_1v60      same row   6.25        1,036     96 of 192    288 of 384
ss_100C_1v60      other row  3.0         1,211     160 of 192   768 of 768
ss_100C_1v60      other row  3.5         1,203     160 of 192   768 of 768
ss_100C_1v60      other row  4.0         1,227     158 of 192   768 of 768
ss_100C_1v60      other row  6.25        1,133     48 of 192    768 of 768
ss_100C_1v60      idle       3.5         1,024     160 of 192   768 of 768
ss_100C_1v60      idle       4.0         1,038     144 of 192   768 of 768
tt_025C_1v80      same row   3.0         1,064     192 of 192   384 of 384
tt_025C_1v80      same row   3.5         1,067     192 of 192   384 of 384
tt_025C_1v80      same row   4.0         1,013     192 of 192   384 of 384
ff_n40C_1v95      same row   3.0         2,312     176 of 192   368 of 384
ff_n40C_1v95      same row   4.0         2,302     176 of 192   368 of 384
================  =========  ==========  ========  ===========  ==========

At ff every wrong read and every wrong cell is on the first edge, and
every one is a cell of the initial contents found at 1.95 V where 0 was
set, so the supply ramp of the transient operating point did not keep
those cells. Edges 2 to 6 read and write every value right.

2. Timing
=========

The figures per load are listed below, from the decks with a 4.0 ns high
phase that the views take. The rise is from the falling edge of ``clk1``
to 50% of ``dout1``, the latest over every read of a 1 with that load. The
fall is from the rising edge, the earliest pull-down of a high ``dout1`` by
the next precharge. Transitions are 10% to 90%, the worst of each kind.

======  =========  ============  ============  ============  ============
Corner  Load (fF)  Rise (ns)     Rise          Fall (ns)     Fall
                                 transition                  transition
                                 (ns)                        (ns)
======  =========  ============  ============  ============  ============
ss      2          6.686         1.006         2.959         0.711
ss      5          6.705         1.414         3.126         0.923
ss      12         6.753         1.437         3.440         1.361
ss      30         6.850         1.474         4.090         2.333
tt      2          3.888         0.897         1.706         0.283
tt      5          3.903         0.967         1.758         0.369
tt      12         3.938         0.946         1.854         0.548
tt      30         4.007         0.962         2.057         0.969
ff      2          2.715         0.763         1.216         0.156
ff      5          2.727         0.764         1.245         0.196
ff      12         2.751         0.758         1.294         0.277
ff      30         2.808         0.780         1.397         0.489
======  =========  ============  ============  ============  ============

The ss figures come from the other-row decks, since the same-row decks
read no 1 after a 0 at all (section 3). The access grows with the high
phase at ss: 6.22 to 6.38 ns at 3.0 ns, 6.50 to 6.67 ns at 3.5 ns and 6.69
to 6.85 ns at 4.0 ns. At tt and ff it changes by less than 0.01 ns. The
rise transition hardly depends on the load, because the sense amplifier
that drives the pin resolves slowly. It is over the SDC's 0.5 ns at every
corner and load.

3. Wrong reads at ss
====================

With port 0 writing the row that port 1 reads, every read of a 1 after a
0 returned 0, at every high phase from 2.5 to 6.25 ns. Every write
completed. From 4.0 ns on, the cells of the word being read sat at 0.17
to 0.22 V at the capture edge with both word lines open on the row, just
over the check's 10% limit, and were counted as failed cells (run s04,
section 4). A diagnostic
deck of 15 ns, cut from the 3.5 ns same-row deck, shows the cause. The
read port's bit line discharges slowly, because port 0's word line is open
in the same row and lifts the cell's low node to 0.24 V. The sense
amplifier also keeps a bias from its last result, since the column
multiplexer's nmos passes raise its bit line input only to 1.0 to 1.05 V
while the other input stays at 1.6 V. When the sense enable fires, br is
at 0.75 V against 1.05 V on the other input, and the latch resolves to 0.

With port 0 in the other row, every read of a 1 is right, but 24 of the
40 reads of a 0 after a 1 keep the 1 at 3.0 and 3.5 ns (26 at 4.0 ns), at
every load, and so do the 8 reads of a 0 that follow such a wrong read.
Every wrong read is a 0 read while the pin still holds a 1. The idle
control fails the same way without any port 0 access: 16 of the 40 reads
of a 0 after a 1 keep the 1 at 3.5 ns (22 at 4.0 ns, most of the added
ones at 30 fF), with the reads that follow them and the first read, where
the pin starts at 1 from the operating point. At 6.25 ns, the half
period, most reads of a 1 in the other-row deck had not arrived by the
capture edge, which is the late read of run s01.

No high phase in the simulated range removes these reads, and tt reads
and writes every value right. The reduced array holds 0 in every merged
row, and the decks have no mismatch, so the failures may be understated
rather than overstated. They are a property of the macro at the slow
corner, listed as the open item ``sram_read_sense``.

4. Views
========

``flow/macro_views.py`` writes a view for each corner from the kit's
typical view and ``flow/sram_timing.json``, with the figures of the
4.0 ns decks, which lie just past the latest falling edge of the 3.7 ns
clock and its 0.2 ns window. The falling-edge arc carries the rise and its
transition, and the rising-edge arc carries the fall, with the lesser of
the kit model's 1 ns output hold and the simulated fall as its delay
(1 ns at every corner). Both clock pins have a 3.0 ns minimum high pulse,
the shortest high phase simulated at ss and tt. Below it the ss same-row
deck at 2.5 ns read as badly as at 3.0 to 4.0 ns, and the precharge is
cut shorter, so 3.0 ns stands as the floor. The view's header names the
deck and, at ss and ff, the number of wrong reads in it.

5. What was left out
====================

The line load is lumped to ground, so the wire resistance of the bit and
word lines is missing. The periphery wiring, mismatch and supply drop are
not simulated. The views take one clock slew (0.1 ns) for every input
slew. All figures are estimates, and the timing figures are optimistic.
Machine time was about 8 CPU hours for the decks above, the stopped ff
deck and the diagnostic deck. A first control with port 0 idle, a hand
edit of the 3.5 ns same-row deck with ``csb0`` held high, was superseded
by the scripted idle decks.
