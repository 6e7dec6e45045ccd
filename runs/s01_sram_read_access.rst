==============================================
s01: SRAM read access in SPICE at ss and tt
==============================================

.. ---------------------------------------------------------------------------
.. s01_sram_read_access.rst : transistor-level read access of the SRAM macro
.. ---------------------------------------------------------------------------

1. Run
======

The read access of port 1 of ``sky130_sram_1kbyte_1rw1r_32x256_8`` was
simulated in ngspice 45 from the kit's own netlist of the macro, with the
device models of the kit's combined library (section ``ss`` at 1.60 V and
100 C, section ``tt`` at 1.80 V and 25 C). ``scripts/sram_read_access.py``
writes the decks and reads the results. Decks, logs and waveforms are in
``build/spice_sram/``. Every run is a single ngspice process on one core.

The script was run from the repository root as ``python3
scripts/sram_read_access.py`` with the options listed below.

==============================================  ===========================
Options                                         Decks
==============================================  ===========================
(none)                                          kit netlist, ss and tt
``--wire``                                      array wire load, ss and tt
``--wire --high 4.5 --corner ss_100C_1v60``     4.5 ns high phase, ss
``--wire --high 3.5 --corner ss_100C_1v60``     3.5 ns high phase, ss
``--wire --high 3.0 --corner ss_100C_1v60``     3.0 ns high phase, ss
==============================================  ===========================

The clock is 80 MHz on both macro clocks with 0.1 ns edges, the first
rising edge at 2 ns. Every other input changes 1 ns after a rising edge.
Each ``dout1`` bit carries 30 fF, which is the worst extracted wire of a
``dout1`` net at ss in run r06 (23.95 fF, ``u_binner.read_data[24]``) and
about 6 fF for the buffer and diode pins behind it.

The far word and bit were chosen from the layout. In the bank the port 1
sense amplifiers are at the top and the port 1 row decoder is on the right.
Row 0 is the bottom row of the array and column 0 is the leftmost column,
and with the 2:1 column multiplexer column 0 is bit 0 of the even word. The
far word is therefore address 0 and the far bit ``dout1[0]``. Bit 31 of the
same word (column 62) is read for comparison.

The two words of row 0 start with 0x55555555 from initial conditions on the
cells, because a write cycle ahead of them costs about as much as the rest
of the run. The cycles are then as listed below.

=====  ===================================  ===============================
Edge   Port 0                               Port 1
=====  ===================================  ===============================
1      idle                                 read word 0 (bit 0 is 1)
2      write 0xAAAAAAAA into word 0         read word 1 (bit 0 is 1)
3      idle                                 read word 0 (bit 0 now 0, bit
                                            31 now 1)
=====  ===================================  ===============================

2. Netlist and its reduction
============================

The kit netlist holds 143,910 transistors. With these models ngspice had
not finished reading it after 18 minutes of CPU time, and a first attempt
with an operating point was stopped by its 20 minute limit while still
reading, so the whole macro was not simulated.

The decks use a reduced array instead, 14,886 transistors. Row 0 keeps its
64 cells, so the active word line carries its whole load. Rows 1 to 127 of
each column are merged into one cell whose devices are multiplied by 127,
with both word lines at ground and the cell holding 0. The bit lines keep
the junction and overlap load of all 128 rows. The replica columns, the
dummy rows and all of the periphery are the kit's own. A run then takes 16
to 19 minutes (943 to 1,133 s): about 7 minutes to read the netlist, and
the rest for the operating point with the initial conditions and 40 ns of
transient with a 50 ps step limit. The seven decks of this record (the two on
the kit netlist run twice), the stopped ff deck and the attempts on the
whole netlist took about 4.1 hours of CPU time on two cores.

The kit netlist is a schematic netlist, without wire capacitance or
resistance. The ``--wire`` decks therefore add, on every bit line and word
line of the array and of the replica columns, the capacitance that magic
extracts from the bit cell layout (``sky130_fd_bd_sram__openram_dp_cell_1``)
times the cells on the line. Each coupling is taken to ground. The figures
per cell and in total are given below.

=========  ===============  =====================
Line       Per cell (fF)    Whole line (fF)
=========  ===============  =====================
bl1        1.164            151.3 (130 cells)
br1        0.851            110.7 (130 cells)
wl1        1.685            111.2 (66 cells)
=========  ===============  =====================

A flat extraction of the whole macro with magic was also tried, and gave
about 26 fF between one word line and one bit line that cross once. It was
set aside.

3. Results
==========

Each read is given from the falling edge that starts it and from the rising
edge that samples the address, at the 50% crossing of ``dout1``, with the
10% to 90% transition time. A 1 is read from a low output, since the
precharge in the high phase returns ``dout1`` to 0 on every read. A 0
after a 1 therefore appears during the high phase, before the falling edge.

The results on the kit netlist as it stands are listed below.

======  =========================  =============  =============  ==========
Corner  Read                       From fall      From rise      10-90%
                                   (ns)           (ns)           (ns)
======  =========================  =============  =============  ==========
ss      1, far word, far bit       4.02           10.27          1.85
ss      1, word 1, bit 0           3.75           10.00          2.02
ss      1, far word, bit 31        4.17           10.42          1.79
ss      0 after 1, far bit         -1.93          4.32           2.26
tt      1, far word, far bit       2.68           8.93           1.29
tt      1, word 1, bit 0           2.75           9.00           1.24
tt      1, far word, bit 31        2.94           9.19           1.18
tt      0 after 1, far bit         -4.10          2.15           0.89
======  =========================  =============  =============  ==========

With the array wire load the results are these.

======  =========================  =============  =============  ==========
Corner  Read                       From fall      From rise      10-90%
                                   (ns)           (ns)           (ns)
======  =========================  =============  =============  ==========
ss      1, far word, far bit       6.73           12.98          \-
ss      1, word 1, bit 0           6.86           13.11          \-
ss      1, far word, bit 31        over 6.75      over 13.0      \-
ss      0 after 1, far bit         -1.89          4.36           2.31
tt      1, far word, far bit       3.90           10.15          1.03
tt      1, word 1, bit 0           4.00           10.25          0.60
tt      1, far word, bit 31        3.99           10.24          0.98
tt      0 after 1, far bit         -4.14          2.11           0.80
======  =========================  =============  =============  ==========

At ss with the wire load no read of a 1 reaches ``dout1`` before the next
rising edge. The word line rises 1.59 ns after the falling edge, the
replica bit line then needs about 4.9 ns to fire the sense enable, and the
data follows 0.2 ns later, 0.5 to 0.6 ns after the capture edge. The last
read had not arrived when the run ended, 0.5 ns after the next rising
edge. At tt the sense enable comes 3.8 ns after the falling edge (2.9 ns on
the kit netlist).

The typical Liberty gives 0.339 to 0.484 ns from the falling edge and 2 to
16 ps of output transition. The simulation at tt gives 2.7 to 2.9 ns on
the kit netlist and 3.9 to 4.0 ns with the wire load, with transitions of
0.6 to 1.3 ns, so the Liberty is optimistic by 2.2 to 3.7 ns.

The old data leaves ``dout1`` when the precharge of the next read starts:
4.3 ns (ss) and 2.2 ns (tt) after the next rising edge on the kit netlist,
and 4.7 ns and 2.9 ns with the wire load. The plan's 1 ns output hold is
met at both corners. The fast corner was not simulated.

4. Shorter high phase
=====================

The same ss deck with the wire load was run with the clock high for 4.5,
3.5 and 3.0 ns. The access from the falling edge does not change, so the
data arrives earlier by the time taken off the high phase. Every read
returned the right value, and the write of edge 2 completed.

============  =========================  =============  =============
High phase    Read                       From fall      From rise
(ns)                                     (ns)           (ns)
============  =========================  =============  =============
4.5           1, far word, far bit       6.73           11.23
4.5           1, word 1, bit 0           6.85           11.35
4.5           1, far word, bit 31        6.86           11.36
3.5           1, far word, far bit       6.73           10.23
3.5           1, word 1, bit 0           6.65           10.15
3.5           1, far word, bit 31        6.66           10.16
3.0           1, far word, far bit       6.54           9.54
3.0           1, word 1, bit 0           6.35           9.35
3.0           1, far word, bit 31        6.37           9.37
============  =========================  =============  =============

The precharge ends when the replica bit line has recharged, about 5.2 ns
after the rising edge at ss, or about 1 ns after the falling edge if that
comes first. The word line rises 0.5 ns after the precharge ends in every
case. With a 3.5 ns high phase the precharge is cut at about 4.6 ns, with
the replica bit line at 1.38 V instead of 1.45 V, and with 3.0 ns at about
4.2 ns and 1.28 V. The reads were still right, but the precharge level, and
with it the sense margin, falls as the high phase gets shorter, and no
mismatch was simulated.

5. Margin and fix
=================

On the kit netlist alone the read would leave about 2 ns at ss before the
capture edge, but the bit and word lines of the layout take that away. With
their load the data arrives 0.5 to 0.6 ns after the capture edge at ss,
before setup, uncertainty, the repeater on the ``dout1`` net and the 10%
derate on the macro are counted. The 6.25 ns half period therefore leaves
no margin at the slow corner. The simulated 6.7 to 6.9 ns from the falling
edge lies within the earlier, unsourced estimate of 5.9 to 7.8 ns for the
pending item ``sram_read_access``.

Because the access runs from the falling edge, a shorter high phase moves
the data earlier by the same amount. With 3.5 ns high the data arrives
10.15 to 10.23 ns after the read edge at ss. Against the capture at 12.5 ns
this leaves about 2.3 ns, from which the 0.35 ns uncertainty, a setup of
about 0.2 ns, about 0.4 ns for the repeater and 0.7 ns of macro derate
leave roughly 0.6 ns, before the wiring that these decks leave out.

6. What is left out
===================

The wire load is lumped, so the wire resistance of bit and word lines is
missing and the far and near columns differ only by their data. Coupling
across the edges of the cell, and the wiring of the periphery (sense
enable, precharge enable, word line enable, decoder, clock buffers and the
route from the sense amplifiers to the pins), are not included. The
figures with the wire load are therefore still optimistic. The merged rows
hold 0, which sets their leakage on the bit lines. There is no mismatch
and no supply drop. A deck at ff (``--wire --high 3.5 --corner
ff_n40C_1v95``) was started for the output hold and the short high phase at
that corner, but its operating point was still in gmin stepping after 23
minutes and it was stopped, so nothing is known at ff.
