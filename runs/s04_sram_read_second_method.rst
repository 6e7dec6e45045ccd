==============================================
s04: SRAM wrong reads at ss on the whole array
==============================================

.. ---------------------------------------------------------------------------
.. s04_sram_read_second_method.rst : SRAM read check without the array reduction
.. ---------------------------------------------------------------------------

1. Check
========

The wrong reads of run s02 at ss_100C_1v60 come from decks in which the
array of ``sky130_sram_1kbyte_1rw1r_32x256_8`` is reduced. The rows in use
(row 0, or rows 0 and 1) keep their cells, and the other rows of each
column are merged into one cell whose devices are multiplied by their
number (127 or 126), with both word lines at ground and the cell holding
0. Before the item ``sram_read_sense`` goes to chip integration as a
fault of the kit's macro, this run shows in two ways that the reduction
is not its cause.

* The read path of one failing bit is traced through the kit's netlist,
  and the reduced netlist is compared with it on every net of that path.
* The three failing plans of s02 (port 0 writing the other word of the row
  that port 1 reads, port 0 writing another row, port 0 idle) are run again
  on the kit's netlist with the whole array of 8,192 cells, at
  ss_100C_1v60 and at tt_025C_1v80 as a control, and compared read by read
  with the reduced decks under the same stimulus.

Both methods use the clock of the block, 80 MHz with a 3.7 ns high phase,
the stimulus and checks of s02 (six edges, every ``dout1`` bit of every
read sampled at the capture edge, a read right when the pin is above 90%
or below 10% of the supply, and every cell of the kept rows checked at the
end of every cycle), the bit cell wire capacitance of s01 on every bit and
word line, and the load steps of s02 on ``dout1``. They differ in the
array, and in two changes of form that the whole array needed, which
section 3 gives with their checks. The installed OpenRAM's functional
simulation was not used. Given the kit's netlist, it simulates it whole as
well, with a random sequence instead of the failing plans.

2. Read path of the failing bit
===============================

Bit 0 of ``dout1`` reads wrong in the same-row and in the other-row decks
(s02 and this run). Its path through the kit's netlist is listed below,
from the sense amplifier back to the bit lines. The nets are named as in
the decks, with ``xsram.xbank0.xport_data1`` (subcircuit ``port_data_0``,
the port 1 data path) shortened to ``pd1``.

==============================  ==================================================
Net                             Devices on it
==============================  ==================================================
``pd1.xsense_amp_array1.``      latch of ``sky130_fd_bd_sram__openram_sense_amp``:
``xsa_d0.dint``                 X1001 and X1003 (channel), X1002 and X1004 (gate),
                                input pass device X1005 (pfet, w=2, gate
                                ``s_en1``)
``pd1.xsense_amp_array1.``      X1002 and X1004 (channel), X1001 and X1003
``xsa_d0.dint_bar``             (gate), input pass device X1006 (pfet, w=2, gate
                                ``s_en1``), output inverter X1007 and X1008
``pd1.bl_out_0``                X1005, and ``Xmux_tx1`` of the two
                                ``column_mux_0`` cells of columns 0 and 1 (nfet,
                                w=2.88, gates ``sel1_0`` and ``sel1_1``)
``pd1.br_out_0``                X1006, and ``Xmux_tx2`` of the same two cells
``xsram.xbank0.bl_1_0``,        the multiplexer's nfet, the port 1 precharge
``br_1_0``, ``bl_1_1``,         (``precharge_1``: two pfets to the supply and one
``br_1_1``                      between the lines, gate ``p_en_bar1``), 128 array
                                cells (read access X0 or X4 and two drain-only
                                devices each), and one cell of each dummy row
==============================  ==================================================

The sense amplifier's inputs have no precharge of their own. They are
charged only through the nfets of the column multiplexer, which stop about
one threshold below the supply, while the input on the side that the latch
resolved high last time is held at the supply by the latch's own pull-up
(X1004 for ``dint_bar``, X1003 for ``dint``) through the open input pass
device (X1006 or X1005, on while ``s_en1`` is low). The waveforms of the
reduced same-row deck at 3.7 ns show it on bit 0 at edge 3, which reads a
1 (``br`` falls) after a 0. Times are from the rising edge.

=========  ========  ========  ==========  ==========  ========  ==========
Time (ns)  bl_1_0    br_1_0    bl_out_0    br_out_0    dint      dint_bar
           (V)       (V)       (V)         (V)         (V)       (V)
=========  ========  ========  ==========  ==========  ========  ==========
5.70       1.51      1.47      0.99        1.60        0.99      1.60
10.11      1.51      0.77      1.15        1.12        1.16      1.31
10.46      1.51      0.72      1.21        0.73        0.00      1.60
=========  ========  ========  ==========  ==========  ========  ==========

When ``s_en1`` rises (10.16 ns), the bit lines carry 0.74 V for a 1, but
``dint_bar`` is still 0.15 V above ``dint``, so the latch resolves to 0.
X1004, with its gate on ``dint`` at 1.0 V, is the device that holds the
other input at 1.6 V. Every device named above belongs to the periphery
of the kit's netlist, which the reduction leaves as it is.

``python3 scripts/sram_read_access.py --trace 0`` (and with ``--busy
--apart`` for the decks that keep rows 0 and 1) reads the kit's netlist
and the reduced one, lists the subcircuits that differ, and counts every
device on the nets above in both, with a merged cell counted by its
multiplier. Its result is below.

* Of the 93 subcircuits of the kit's netlist only ``bitcell_array``
  differs, and ``bitcell_load`` (the merged cell) is added.
* Every kept cell's instance line is the kit's own (64 of 64 with row 0,
  128 of 128 with rows 0 and 1).
* On ``dint``, ``dint_bar``, ``bl_out_0``, ``br_out_0`` and the four bit
  lines every device matches in master, size and terminal. The bit lines
  carry 128 array cells in both, as the kept cells and one merged cell
  with m=127 (or m=126) in the reduced netlist. ngspice applies the multiplier to the bit cell devices (an
  operating point of one access device at m=1 and m=127 gives 42.1 uA and
  5.35 mA).

What the reduction changes lies off this path: the word lines of the
merged rows drive no cell gates, and the merged rows share one pair of
storage nodes.

3. How the whole array was run
==============================

The kit's netlist with the whole array (143,910 transistors) had not
finished reading in s01. Three changes, all in
``scripts/sram_read_access.py``, made it run, each in a form that keeps
the circuit as it is.

* ``set skywaterpdk`` is added to the kit's ngspice start-up file in the
  deck folder. The reduced deck then reads in 103 s instead of about 7
  minutes, but the whole array was still reading after 11 minutes.
* The kit defines each transistor's models inside the device subcircuit,
  so ngspice builds a set of models for every instance and searches the
  growing list for every new one (a profile of the stalled read showed
  nearly all of the time in that search). ``--top-models`` writes copies of
  ``sky130_fd_pr__nfet_01v8``, ``pfet_01v8``, ``special_nfet_latch`` and
  ``special_pfet_latch`` with the models at the top level, one copy per
  device and width (9, 8, 1 and 1 widths). The models' only instance terms
  are the drain resistance, set from the width, and the mismatch terms,
  which ``MC_MM_SWITCH`` turns off in the ``ss`` and ``tt`` sections. The
  whole array then reads in 56 s and 1.5 GB.
* The operating point with initial conditions on all 16,384 cell nodes
  did not get anywhere, because ngspice clears the matrix row of every
  node with an initial condition against every other node on each
  iteration (about four minutes an iteration, stopped after 5 minutes).
  ``--initial LOG`` starts the transient directly (``uic``) from the
  initial solution that the reduced deck of the same corner and plan
  printed in LOG, with each merged cell's nodes copied to every cell it
  stands for. ``vssd1`` gets no initial condition, since ngspice joins the
  macro's ``gnd`` to the ground node and KLU cannot add the element
  (``Warning: The needed element doesn't exist in the matrix, but KLU mode
  cannot create a new element``). For tt, whose reduced runs came later,
  the initial solutions came from reduced decks stopped at 2 ps.

Three reduced decks checked these changes. Each is compared below with
the reduced deck of the same plan without the change, read by read and by
the shift of every ``dout1`` crossing after the first edge.

=====================  ==============  ============  ============  ===========
Deck (ss, reduced)     Change          Reads that    Largest       Time (s),
                                       differ        shift (ns)    before and
                                                                   after
=====================  ==============  ============  ============  ===========
other row              top-level       0 of 192      0.05          1,049 and
                       models                                      567
same row               start from the  0 of 192      no crossing   890 and
                       initial                                     698
                       solution (uic)
idle                   start from the  0 of 192      0.001         994 and
                       initial                                     630
                       solution (uic)
=====================  ==============  ============  ============  ===========

The model copies change no read. Their operating point leaves four
sense amplifiers of the other-row deck (bits 4, 5, 20 and 21) in the other
state, which moves those pins on the first edge and shifts later
crossings by up to 0.05 ns. The start from the initial solution
reproduces the reduced decks to within 1 ps.

The whole-array decks were run as below, one ngspice process on one core
each. The reduced decks of the same plan and corner ran with the same
command without ``--full``, ``--top-models`` and ``--initial``.

::

  python3 scripts/sram_read_access.py --full --top-models --wire --busy \
      --loads --sense --high 3.7 --corner C [--apart | --idle] \
      --initial LOG --out DIR

``--sense`` also saves the nets of section 2.

4. Results
==========

Each deck checks 192 reads (32 bits on six edges). The first edge is
counted apart, since its pins start from the operating point rather than
from a read. The other 160 are sorted by the value that the bit read on
the edge before, 40 of each kind. The table gives the wrong reads out of
the reads checked, and the cells right at the end of each cycle.

=========  =========  ==========  =======  =======  =======  =======  =======  ==========  ========
Corner     Port 0     Array       First    1 after  0 after  1 after  0 after  Cells       Time (s)
                                  read     0        1        1        0        right
=========  =========  ==========  =======  =======  =======  =======  =======  ==========  ========
ss         same row   reduced     16/32    40/40    0/40     40/40    0/40     288 of 384  890
ss         same row   whole       16/32    40/40    0/40     40/40    0/40     288 of 384  3,194
ss         other row  reduced     0/32     0/40     24/40    0/40     8/40     768 of 768  1,049
ss         other row  whole       0/32     0/40     24/40    0/40     8/40     768 of 768  3,159
ss         idle       reduced     16/32    0/40     16/40    0/40     0/40     768 of 768  994
ss         idle       whole       0/32     0/40     16/40    0/40     0/40     768 of 768  2,961
tt         same row   reduced     0/32     0/40     0/40     0/40     0/40     384 of 384  977
tt         same row   whole       0/32     0/40     0/40     0/40     0/40     384 of 384  3,324
tt         other row  reduced     0/32     0/40     0/40     0/40     0/40     768 of 768  1,097
tt         other row  whole       0/32     0/40     0/40     0/40     0/40     768 of 768  3,384
tt         idle       reduced     0/32     0/40     0/40     0/40     0/40     768 of 768  1,047
tt         idle       whole       0/32     0/40     0/40     0/40     0/40     768 of 768  2,793
=========  =========  ==========  =======  =======  =======  =======  =======  ==========  ========

The two methods agree. After the first edge every read at ss is right
or wrong in the whole array exactly as in the reduced deck, bit by bit
and edge by edge, and so is every cell check. With port 0 in the same
row every 1 reads as 0. With port 0 in another row 24 of the 40 reads of
a 0 after a 1 keep the 1, and so do the 8 reads of a 0 that follow them.
With port 0 idle 16 of 40 keep the 1. These are the counts of s02 at
3.5 ns, and tt reads and writes every value right with either array.

The 96 cell checks that fail in the same-row decks are not failed writes.
Each is a cell of the word that port 1 reads on that edge, holding 0 as
expected, whose low node sits at 0.162 to 0.167 V at the capture edge
with both ports' word lines open on its row, just over the check's limit
of 10% of the supply (0.16 V). The s02 decks at 4.0 and 6.25 ns fail the
same way, at 0.174 to 0.176 V and 0.217 to 0.218 V.

The only difference is the first read of the idle plan, on which the
pins start from the operating point. That point leaves the port 1 word
line of row 6 at 1.6 V before the first edge. In the reduced deck row 6
is merged and its word line drives no cell, while in the whole array it
opens 64 cells holding 0, which pull ``bl_1`` of every column from 1.09 V
to 0.70 V by the first edge (a deck of 2.5 ns that saves every port 1
word line shows it). The first read therefore starts from a different
state, and 16 pins that the reduced deck leaves at 1 are read right.
The first read follows no earlier access in either deck and is not
counted in s02.

The read timing agrees as well. The latest rise of ``dout1`` after the
falling edge at 30 fF is 6.754 ns (reduced) and 6.775 ns (whole) in the
ss other-row decks, the same 0.02 ns as between the two model forms on
the reduced deck, and 4.007 ns in both tt same-row decks. The earliest
fall after the rising edge differs by at most 0.002 ns.

The wrong reads at ss are therefore not made by the reduction. They come
from the path of section 2, which both netlists share device for device,
and the item ``sram_read_sense`` stands as a property of the kit's macro
in these decks. Its row and the README need no change of substance. They
can cite this run for the check.

5. What was not run
===================

The whole-array decks keep the rest of s02's method and share its
limits. The line capacitance is lumped to ground without wire resistance,
the periphery wiring, mismatch and supply drop are left out, and every
figure is an estimate. The ff corner was not run. OpenRAM's own functional
simulation was not used, since on the kit's netlist it would simulate the
same whole array with a random sequence and its own stimulus.

The whole array starts from the reduced deck's initial solution rather
than from an operating point of its own, as section 3 explains. Some
decks were stopped or failed and are not counted. The whole array with
the kit's models was still reading after 11 minutes, its operating point
with all cell initial conditions was stopped after 5 minutes, the first
starts from the initial solution failed on ``vssd1``, and the reduced tt
decks were stopped once after 8 minutes to free their cores and run
again. Machine time was about 9.1 CPU
hours on up to five cores over 2.3 hours, 5.2 of them in the six
whole-array decks, 2.2 in the reduced and check decks and 1.7 in the
reading probes and stopped decks.
