=======================================
bmx: implementation plan and datasheet
=======================================

.. ---------------------------------------------------------------------------
.. plan.rst : specification, floorplan and clocking of bmx
.. ---------------------------------------------------------------------------

1. The design
=============

The behavioral-model extraction accumulator (bmx) fits a power amplifier's
generalized memory-polynomial model from a captured record. For each
time-aligned pair of stimulus x and response y it forms up to 16 basis
terms, and accumulates the upper triangle of the Hermitian Gram matrix G
and the cross-vector c into SRAM tiles. At the end of a record the block
normalizes the sums, solves G w = c by complex Cholesky factorization with
forward and back substitution, and places the coefficients w in a
register file. A binner collects AM/AM and AM/PM statistics over 64
stimulus-magnitude bins at the same time.

The block is one flat hardened level, ``bmx``, on sky130hd with the
approved cell list. The sizing parameter ``LANES`` is 2, so the block
contains seven ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros: three for
each lane and one for the binner. The choice of two lanes follows from
the first synthesis (section 11.3). Ports, registers and the exact arithmetic
of the front end and the sums are given in the interface specification.
This document gives the structure, the pipeline, the memory maps, the
solver arithmetic and the physical plan.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The block has two clock domains, listed below. Every datapath and control
register is in the core domain. The APB domain contains only the APB
bridge.

=========  ============  =========  ===================  =========================
Clock      Port          Period     Setup, hold           Contents
                                    uncertainty
=========  ============  =========  ===================  =========================
core       ``clk``       12.5 ns    350 ps, 50 ps        everything but the bridge
APB        ``apb_pclk``  20.0 ns    500 ps, 50 ps        APB bridge
=========  ============  =========  ===================  =========================

The two clocks are asynchronous. The only crossing is the APB request and
acknowledge handshake of section 9, with its held data, and the reset
indication of the core domain on the APB side.

Every unit of the core domain has its own clock gate at the root of its
subtree: the front end, each lane with its three macros, the binner, the
solver and the registers. A gate is enabled while its unit has work in
flight or an input that it must register next cycle. The gates are
``sdlclkp`` cells whose test enable is ``test_mode``, so every register is
clocked in scan test.

2.2 Resets
----------

Each domain has an active-low reset with asynchronous assertion and
synchronous release through a two-stage synchronizer: ``rst_n`` for the
core and ``apb_presetn`` for the APB bridge. A third synchronizer brings
the core reset onto ``apb_pclk``, again with asynchronous assertion, so the
bridge knows at once that the core is in reset. In test mode the
synchronizers are bypassed and the reset pins drive the registers
directly.

The outcome of each reset alone is given in the interface specification,
section 7. A core reset returns every set to FREE and clears the bins'
valid bits, so no contents of the SRAMs are used again. An APB reset
leaves the core running. Its bridge then waits until the core's
acknowledge is low before it starts a new transfer, since its acknowledge
synchronizer resets to the busy level.

The minimum length of each reset is 4 cycles of the slower clock (80 ns
in the functional mode). It is derived as follows. Assertion reaches every
register at once. The released domain then needs its two synchronizer
stages. The other domain sees the reset through a synchronizer of two
stages, and its handshake partner must see the request or acknowledge
fall, which again takes two stages of its own synchronizer. Four cycles of
the slower clock cover the longest of these, the two stages of a
synchronizer on ``apb_pclk``, with two cycles of margin for the arbitrary
phase of the two clocks.

2.3 Modes
---------

The block has two modes, listed below. Timing is signed off at
ss_100C_1v60 for setup and hold and at ff_n40C_1v95 for hold, with 5% OCV
derates on cells and nets, and 10% on the SRAM macros, whose Liberty is
typical only. The typical corner is reported.

=========  ==========================  =====================================
Mode       Settings                    Clocks
=========  ==========================  =====================================
func       ``test_mode`` = 0,          ``clk`` 12.5 ns, ``apb_pclk`` 20 ns
           ``scan_en`` = 0
shift      ``test_mode`` = 1,          both 50 ns, in phase, kept as two
           ``scan_en`` = 1             clocks
=========  ==========================  =====================================

3. Data flow
============

Samples flow from the stream port through the front end into the
double-buffered term register. The scheduler reads the current bank and
sends one update per lane per cycle down the systolic row of lanes, and
three binner updates per sample to the binner. The solver and the register
block reach the lanes' memories in cycles that the scheduler sets aside.
Every unit is one module in its own file, listed below. Section 11.3 gives
the cell count of each.

==================  ===================================================
Module              Function
==================  ===================================================
``bmx_stream_in``   skid buffer, record framing, sample count
``bmx_cordic``      vectoring CORDIC, 16 iterations, shared by x and y
``bmx_basis``       history, term issue, multiplier chain, term banks
``bmx_sched``       update walk, lane packets, binner updates, slots
``bmx_lane``        conjugate multiply, read-add-write loop, forwarding
``bmx_tile``        three SRAM macros forming one 96-bit word
``bmx_binner``      count, magnitude and phase sums of 64 bins
``bmx_solver``      normalization, Cholesky, substitutions
``bmx_regs``        register map, set states, coefficient file, irq
``bmx_apb_bridge``  APB slave and the handshake into the core domain
``bmx_sram``        wrapper of the SRAM macro
``bmx_clock_gate``  wrapper of the clock gate cell
``bmx_sync``        two-stage synchronizer
``bmx_reset_sync``  reset synchronizer with test bypass
==================  ===================================================

4. Front end
============

4.1 Stream input
----------------

The stream input is a two-entry skid buffer, so ``s_axis_tready`` comes
from a register. It counts the samples of a record and closes a record of
32,768 samples that has no ``tlast``. A first beat is accepted only when
a set is FREE and the front end holds no sample of the previous record, so
the configuration sampled at that moment applies to the whole record.

4.2 CORDIC and basis
--------------------

One CORDIC pipeline with one iteration per stage serves x and y in
alternate cycles. Its steps are given exactly in the interface
specification, section 6.1. The basis generator keeps the last eight
samples of X and of the envelope E, and issues the K terms of a sample one
per cycle into a chain of seven multiply stages. A term of order k is
multiplied in the first k - 1 stages and passes through the others, so
every term has the same latency. Each multiply is pipelined over two
stages and is followed by a rounding shift and a saturation to 12 bits.

Every front-end stage has a valid bit, and the pipeline stalls as a whole
while the next bank of the term register is full, so a sample is never
overwritten when the lanes slow down.

5. Lanes and the read-add-write loop
====================================

5.1 Update order
----------------

For each sample the scheduler issues U(K) = K(K+3)/2 updates,
numbered as in the interface specification, section 6.4. Update u goes to
lane u mod LANES at word u div LANES of the sample's set, so lane l takes
update c x LANES + l in issue cycle c of the sample. The operands are
conj(phi_i) and phi_j, or conj(phi_i) and Y for the cross-vector.

5.2 Throughput
--------------

A sample needs ceil(U / LANES) issue cycles, and the binner's three
read-add-write updates set a floor of three. While the solver is busy
every fourth cycle is its own, so the issue cycles are spread by 4/3. The
table below gives N(K) at two lanes, with the longest sample while the
solver is busy.

======  ======  ===================  =====================
K       U(K)    N, solver idle       N, solver busy
======  ======  ===================  =====================
2       5       3                    4
4       14      7                    10
8       44      22                   30
16      152     76                   102
======  ======  ===================  =====================

At 80 MHz and K = 16 this is 1.05 million samples per second, so a full
record of 32,768 samples accumulates in 31.1 ms. The specification's
goals of 51 and 68 cycles at K = 16 assume three lanes, and are not met
with two (section 11.3).

5.3 Loop timing
---------------

Each lane word is 96 bits across three macros. The real part is in bits
39:0, the imaginary part in bits 79:40, and bits 95:80 are zero. Reads use
macro port 1 and writes port 0. The macro samples its read address on a
rising edge R, drives the data after the following falling edge, and keeps
it until 1 ns after the next rising edge. The data is therefore captured
on that next rising edge. The loop from read to write is four cycles, as
the table below shows, with E the edge that loads the packet into the
lane.

========  ==============================================================
Edge      Action
========  ==============================================================
E         the packet enters the lane's input register
E+1 (R)   macro port 1 samples the read address, eight 6 x 12 partial
          products
E+2       capture register takes the read data, partial products summed
          in pairs
E+3       retime register, pairs summed into the product
E+4       forwarding mux and 40-bit add into the sum register
E+5       macro port 0 samples the write
========  ==============================================================

The first sample of a record writes its products without reading, which
clears the set. The forwarding selects and the gate that replaces the base
with zero for a first sample are decoded one cycle early and registered,
so the add stage holds only an and-or of registered selects ahead of a
Kogge-Stone adder. Each stage holds at most one carry-propagate add.

5.4 Forwarding
--------------

A read at R misses the writes sampled at R to R+3. At the add, the sum
register holds the write of R+3 and a history of three registers holds
those of R+2, R+1 and R. Each carries its set and word address, and the
youngest match replaces the macro's data. With two lanes the shortest
distance between two reads of one word is three cycles (K = 2 and 3), and
the model's check of the issue order gives two at three lanes, both within
the four that the forwarding covers. The reference model prints this
distance for every K at two and three lanes.

5.5 Slots for the solver and APB reads
--------------------------------------

A slot is a cycle of the lanes with no updates. While the solver is busy,
every fourth cycle is a slot. An APB read of the set window or of the
binner takes a slot as well, and has priority over the solver in it. Slots
are at least four cycles apart. A slot carries one access packet to one
lane: a read of one word at the slot's read edge S, a write at S + 4, or
both. S + 4 is free because no update read happened at S. Access writes
join the forwarding compare and access reads are forwarded like updates,
so the solver always reads its own latest writes.

6. Memory maps and record sets
==============================

Set s of a lane occupies words 128s to 128s + 127 of its tile. The binner
macro holds the count of bin b at word b, the magnitude sum at 64 + b and
the phase sum at 128 + b. A set moves through the states FREE, ACCUM,
FULL, SOLVE and HELD, as the interface specification gives in section 5.1.
The term count K and the term definitions are sampled when the first beat
of a record is accepted and travel with the set.

7. Solver
=========

The solver owns its set while the set is in SOLVE, and reaches it only
through slots. It normalizes each term by its own power of two, factors
the normalized matrix as U^H U, solves U^H z = c and U w = z in place,
and writes the coefficients and their exponents into the coefficient file.
A record with fewer samples than terms, a zero diagonal sum, or a pivot
below 2^-P of its normalized diagonal entry ends the solve as singular. In
every outcome the set then returns to FREE, so a singular record never
blocks the stream.

The exact arithmetic is in section 7.1.

7.1 Solver arithmetic
---------------------

The solver works on 24-bit two's complement mantissas with exact products
and one rounding per result. Each term t is scaled by its own power of two
2^-s_t, chosen from its diagonal sum, and the cross-vector by one further
power of two 2^-t. The normalized matrix G' is factored in place as
G' = U^H U, with U^H z = c' and U w' = z solved after it, and the
coefficients are w_t = w'_t 2^(t - s_t). The reference model of the
solver gives the same coefficients bit for bit.

7.1.1 Rounding and formats
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every result is formed by one rounding step, rnd(v, n), from an exact
value v. The value v is divided by 2^n, rounded to the nearest integer
with ties toward plus infinity, and saturated to the range -2^23 to
2^23 - 1. The bit length L(v) of the value before saturation counts the
bits of v without its sign: the length of v for v >= 0, and of -v - 1 for
v < 0. A value fits 24 bits when L(v) <= 23.

The quantities below are integers. Scale is the weight of one unit, so a
normalized sum of 2^22 means 1.0.

=================  =======  ===========  ===================================
Quantity           Width    Scale        Contents
=================  =======  ===========  ===================================
G_ij, c_i          40       1            raw sums, real and imaginary
G'_ij, c'_i        24       2^-22        normalized sums
U_ij, z_i, w'_i    24       2^-22        factor and solution vectors
y_i                24       2^-22        mantissa of 1/U_ii, 0.70 to 1.42
e_i                4        \-           exponent of 1/U_ii, 0 to 15
accumulator        54       2^-44        exact sum of 24 x 24 products
s_i                5        \-           exponent of term i, -11 to 8
t                  8        \-           exponent of the cross-vector
=================  =======  ===========  ===================================

Real and imaginary parts are formed and rounded separately, in the same
way. An accumulator starts at a normalized value times 2^22 and adds or
subtracts 48-bit products without rounding, so the order of the products
does not change its value.

7.1.2 Normalization
~~~~~~~~~~~~~~~~~~~

A record with fewer samples than terms (n < K) is singular with
SINGULAR_TERM 31, and no sum is read. Otherwise the diagonal sums are read
in term order. If the real part of G_ii is zero or negative, the solve
stops as singular at term i. The imaginary parts of the diagonal sums are
not used. The exponent of term i is

    s_i = floor((L(G_ii) - 22) / 2),

which puts the top bit of G_ii 2^(-2 s_i) at bit 21 or 22. The
cross-vector exponent is

    t = max(M - 21, -13),  M = max over i of (max(L(Re c_i), L(Im c_i)) - s_i),

so the largest part of c' has a bit length of 21 at most. The normalized
sums are

    G'_ij = rnd(G_ij, s_i + s_j),   c'_i = rnd(c_i, min(s_i + t, 39)),

where a negative n in rnd is an exact left shift.

7.1.3 Factorization
~~~~~~~~~~~~~~~~~~~

The factor is formed column by column, j = 0 to K - 1, and down each
column, i = 0 to j. For i < j the dot product is

    acc = G'_ij 2^22 - sum over k < i of conj(U_ki) U_kj,

and the entry is

    a = rnd(acc, 22),   U_ij = rnd(a y_i, 22 - e_i).

For i = j the pivot is d_j = G'_jj 2^22 - sum over k < j of abs(U_kj)^2,
where G'_jj is formed from the real part of G_jj. The pivot is tested and its reciprocal square
root is formed as follows.

1. If d_j <= 0 or L(d_j) <= 13, the solve stops as singular at term j.
   A pivot below 2^13 is below the limit of step 3 for every P from 1 to
   30.
2. With q = floor((L(d_j) - 22) / 2), the rounded pivot is
   x = rnd(d_j, 2q), so 2^21 <= x <= 2^23 - 1.
3. If x 4^q < G'_jj 2^(22 - P), the solve stops as singular at term j.
   P is the PIVOT register, and the comparison is exact.
4. The seed y is taken from the table below by bits 22:19 of x. Then
   three Newton steps are made, each of p = rnd(x y, 22),
   g = rnd(3 · 2^44 - p y, 23) and y = rnd(y g, 22).
5. The reciprocal of U_jj is y_j 2^(e_j - 22), with y_j = y and
   e_j = 11 - q. The pair is stored in place of the diagonal sum.

The seeds are 1/sqrt of the midpoint of each range of x, at 9 bits. The
table gives the seed divided by 2^14.

=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
x bits 22:19   4     5     6     7     8     9     10    11    12    13    14    15
=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
seed / 2^14    341   309   284   264   248   235   223   214   205   197   190   184
=============  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

7.1.4 Substitutions
~~~~~~~~~~~~~~~~~~~

The forward substitution is the column step of 7.1.3 on the cross-vector,
for i = 0 to K - 1:

    acc = c'_i 2^22 - sum over k < i of conj(U_ki) z_k,
    z_i = rnd(rnd(acc, 22) y_i, 22 - e_i).

The back substitution runs for i = K - 1 down to 0:

    acc = z_i 2^22 - sum over k > i of U_ik w'_k,
    w'_i = rnd(rnd(acc, 22) y_i, 22 - e_i).

The product U_ik w'_k is not conjugated. For every z_i and w'_i, each of
its four roundings gives an excess L - 23 over 24 bits. If the largest
excess of both substitutions is positive, t is increased by it, and both
substitutions are repeated from the raw sums c_i with the same factor.
The repetition ends because each pass increases t by at least 1, and c'
is zero once s_i + t reaches 39 for every i.

7.1.5 Coefficients
~~~~~~~~~~~~~~~~~~

After the last pass, coefficient t is written to the coefficient file as
RE = Re w'_t, IM = Im w'_t and EXP = t - s_t - 22, so that
w_t = (RE + j IM) 2^EXP. EXP lies between -43 and 56. The file is written
for t = 0 to K - 1 before the solve is reported done, and a singular solve
writes no coefficient.

7.1.6 Memory use and time
~~~~~~~~~~~~~~~~~~~~~~~~~

The solver reaches its set only through slots, one access at a time, and
writes over the sums as it goes. The words it writes are listed below, with
u(i, j) the sum numbering of the interface specification.

===========================  ==============================  ===========================
Word                         After the factorization         After the substitutions
===========================  ==============================  ===========================
u(i, j), i < j < K           U_ij                            U_ij
u(j, j)                      y_j (real), e_j (imaginary)     unchanged
u(i, K)                      c_i, not written                c_i, not written
U(K) + i                     not used                        w'_i
===========================  ==============================  ===========================

The words U(K) to U(K) + K - 1 follow the last sum and hold z, then w'.
They lie in the set, since U(16) + 16 = 168 words fit in two lanes of 128.

A read may be issued while one other read is in flight, except after the
second read of a product pair, whose return must arrive first. Each dot
product term reads two words (one on the diagonal), and each result adds
a read of the head sum and of its reciprocal and one write. At K = 16,
with one pass of the substitutions on power-amplifier data, a solve takes
about 21,570 cycles at two lanes and 22,850 at three. The time is counted
from the completion of the CMD SOLVE write to the rise of ``irq``, with
the SOLVED interrupt enabled and no other APB traffic. APB reads that
take slots lengthen it. The testbench's workload run, which polls
STATUS.SOLVER_BUSY, gives 21,572 busy cycles at two lanes and 22,862 in a
build with three.

8. Binner
=========

The binner takes the bin from the top bits of abs(x) after the configured
shift, and adds 1, abs(y) and the wrapped phase difference into three
saturating 32-bit words of its macro. The reference phase is subtracted
before the wrap, so a path phase near 180 degrees does not split a bin's
samples across the wrap. One full-scale record of 32,768 samples adds at
most 32,768 x 46,341 = 1.52 x 10^9 to a magnitude word, so at least two
records fit below 2^32 before the word saturates. A clear stops binner
issue at a sample boundary and lets the loop drain before the valid bits
are cleared, so no update in flight carries an old total across it.

9. Registers and the APB crossing
=================================

The bridge holds each access in registers without reset, which load only
when a new access starts, and raises a request. The core synchronizes the
request, performs the access in the register block, loads its read data
and error flag into registers without reset, and raises the acknowledge.
The bridge completes the transfer once it sees the acknowledge, then
lowers the request, and the core lowers the acknowledge in turn. Because
the held values never change while the other side may read them, a reset
of either domain cannot present a half-cleared address, data or write flag
to the other.

10. Physical plan
=================

10.1 Outline
------------

The outline is an L, whose top-right quarter is left to the capture
memory controller. The floorplan script sizes it from the synthesized
netlist for 46% utilization counted over the L, with a bounding box of
1.4:1. The derivation for the netlist of run r04 is given below.

==================================  =================
Quantity                            Value
==================================  =================
standard cells after synthesis      549,580 um2
seven SRAM macros                   1,334,988 um2
tap cells                           about 47,044 um2
sum                                 1,931,612 um2
core area of the L at 46%           4.20 mm2
die bounding box                    2,834 x 2,024 um
==================================  =================

OpenROAD accepts the L as the die's own outline, so rows, taps and power
straps are generated only inside it. Taps, repair and the clock tree add
further cells after the floorplan, so utilization rises in later stages.

10.2 Macro placement
--------------------

The macros are placed by the flow's own script, which finds them by
instance name. Each tile's read edge faces its lane's logic, where the
capture registers sit, and each write edge faces a channel of at least
100 um, either at the die edge or shared with a facing macro. The side
gaps are 60 um and the gap between the two left columns 80 um. Channels
between macros carry soft placement blockages. With two lanes the
placement below is used, with lower-left corners in um for the die of
section 10.1.

=======================  ========================  ===========  =======================
Macro                    Place (x, y)              Orientation  Read edge faces
=======================  ========================  ===========  =======================
lane 0 tiles 0 and 1     (60, 1526), (620, 1526)   MX           lane 0 channel below
lane 0 tile 2            (60, 1015)                R0           lane 0 channel above
lane 1 tiles 0, 1, 2     (1214, 101), (1754,       R0           lane 1 area above, in
                         101), (2294, 101)                      the bottom arm
binner                   (60, 101)                 R0           hub, bottom-left area
=======================  ========================  ===========  =======================

The macro limits the slew at its address pins to 40 ps (10% to 90%),
which is 30 ps in the cells' own 20% to 80% tables. At the pin's 6.89 fF no
buffer meets it, since a two-stage cell's small first stage sets its edge,
while ``clkinv_8`` gives 37.9 ps at ss with no wire. Each address pin is
therefore driven by a pair of ``clkinv_8`` in front of it, behind a
``buf_8`` placed 10 um back that keeps the address net's slow edge off the
pair. The write mask pins are tied high.

Each ``dout1`` pin in use drives its capture register alone. After global
placement the flow finds each such register by query from the pin, places
it with its D pin in the pin's column in the nearest row outside the
macro's 5 um halo that has room for the widest approved size of its
cell, fixes it there, and marks the net so that no repair stage buffers
it (section 11.2). Global routing takes off again the antenna diodes that
its repair puts on these nets, since their global routes can run far
past the pins while the detailed routes stay short, and detailed routing
repairs what their real wires need.

The three-lane table of the architecture placed lane 2 along the bottom
arm. With two lanes that row holds lane 1, and the binner moves to the
bottom-left corner, so the bottom pin window lies between the binner and
lane 1, from x = 540 to 1,214 um.

10.3 Pins
---------

The stream pins sit on the two edges of the notch, next to the inner
corner, facing the capture memory controller. Every other pin sits in the
window on the bottom edge between the binner and lane 1.

10.4 Power grid
---------------

The grid has met1 rails, met4 vertical straps over the standard cells and
met5 horizontal straps over the whole L, joined to the macros' met4
``vccd1`` and ``vssd1`` pins. The supply nets are VPWR and VGND. Signals
use met1 to met4. Met5 carries power only. The static IR drop limit is 3%
per rail at 8 mW per macro, which is an estimate.

10.5 Clock
----------

The clock enters at the bottom pin window. Each unit clock gate is placed
at the centre of the registers it drives and roots their subtree, so the
trunk from the pin runs to the six gates and the few registers on the
ungated clock, and the tree builder completes the leaves with clusters of
up to 20 registers within 70 um. The root buffer is ``clkbuf_16``, and
the tree uses ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``.

Two passes follow the tree builder. A register or gate that the builder
left on a net that also drives buffers (a cluster of one, or a gate beside
a balancing chain) gets a ``clkbuf_4`` of its own at its pin, so every
sink hangs on a leaf buffer. Each net at the end of a branch then feeds
its leaf buffers through one ``clkbuf_16`` for each group of up to four
nearby leaves, which gives every leaf the same extra stage and keeps the
leaves' input slew low enough for 150 ps at the register pins at the
typical corner.

The macros' clock pins are taken off the net before the tree is built.
Afterwards each pin gets its own ``clkbuf_8``, fed from the input net of
the group buffer above the leaf buffer that clocks most of the registers
capturing its read data. Both pins of a macro take that tap, because the
read simulation clocks both ports from one edge. A pin within 300 um of
the group buffer, measured along the route around the macro's halo, has
its ``clkbuf_8`` beside the group buffer and the wire to the pin behind
it. A farther pin, which includes every pin on a macro's far side, is fed
through a ``clkbuf_16`` beside the group buffer, and its ``clkbuf_8`` is
placed halfway along the route around the halo. The long wires thus load
only the macros' own buffers, and the tap net, which also feeds the group
buffers, keeps its slew at ss within the 0.5 ns limit. A tree of its own
for the macros would clock them far ahead of their capture registers, and
hanging the pins on the registers' own leaf would slow that leaf's slew.

The tap sets the macro's clock lead over its capture registers. Below the
tap, the registers' clock passes the group buffer and the leaf buffer, a
near pin's clock passes one ``clkbuf_8``, and a far pin's clock passes the
driver, the long wire and the ``clkbuf_8``. A near pin therefore leads its
registers by about one stage (0.3 ns at ss, 0.17 ns at tt, 0.11 ns at ff)
and a far pin arrives about level with them. Release 2.1 tapped the group
buffer's output, which left the near pins level and the far pins one stage
late (``clk1`` leads of -0.280 to +0.067 ns at ss in r16). A lead of X
moves four checks, as listed below, with the worst figure of each in r16
and r17. The read setup is taken with the falling edge at the latest end
of its window, the capture hold is the project's own check (section 12),
which takes no credit for the shared clock path, and the input checks are
those of the macro's views.

==========================  ======  ===========================  ===========================
Check                       Change  r16 (ss / tt / ff, ns)       r17 (ss / tt / ff, ns)
==========================  ======  ===========================  ===========================
SRAM read setup             +X      +0.060 / +3.509 / +4.974     +0.305 / +3.647 / +5.072
SRAM read capture hold      -X      0.694 / 0.734 / 0.732        0.358 / 0.545 / 0.604
Macro input setup           -X      +6.608 / +9.203 / +10.238    +6.068 / +8.918 / +10.043
Macro input hold            +X      +0.250 / +0.112 / +0.077     +0.634 / +0.316 / +0.199
==========================  ======  ===========================  ===========================

The lead is worth more to the read setup than to the capture hold. The
read runs from the macro's falling edge and met the capture edge with the
least slack of any path at ss in r16, while the capture hold has the
macro's 1 ns output hold as its margin. The changes in r17 are not X
alone. The tap nets now also drive the macros' buffers, so the subtrees
below them, and with them the capture registers, arrive 0.1 to 0.15 ns
later at ss, and the three far ``clk1`` pins gain no lead over their
registers. The clock report gives each pin's lead over its capture
registers at every corner (runs/r17_signoff.rst, section 2).

The tree builder takes the six gates as sinks of the root net and may
give two distant gates one balancing chain, whose last buffer then drives
both over a long wire. A pass after the tree reads every clock tree net
at ss on placement estimates against 0.33 ns, the 0.5 ns limit scaled by
the ratio of estimate to extraction seen on such wires. A net over it
whose driver alone loads its input net has its loads split into groups
no wider than 300 um, each driven by a ``clkbuf_16`` halfway from the
driver's source in place of the driver, so no stage is added.

Each clock pin drives a ``clkbuf_16`` placed at the pin, since the tree's
root buffer stands at the centre of its loads. In scan shift both clocks
come from the tester in phase, so the short APB tree gets a chain of
``clkbuf_2`` at its root until its mean arrival is within 0.1 ns of the
core clock's. Legalization spreads the chain, so the match is taken
again on the legal placement and stages come off while the APB clock is
late.

The insertion delay at ss is about 4 ns. It is set by the size of the
largest gated domain (the basis generator's 4,847 registers over about
1.8 x 0.9 mm, five levels below its gate), by the balancing buffers that
bring the smaller domains to the same depth, and by the 1.1 mm wire from
the pin window to the root. Regional gates for the basis generator or
a branch of its own for each gate would shorten it. Port budgets count from
the mean arrival, so the insertion costs only the derate on the part of
the tree that launch and capture do not share.

The register skew lies between the gated subtrees rather than within
them. In r16 it was 0.800 ns at ss (0.864 ns in r17), of which 0.776 ns stood
at the outputs of two gates: lane 1's gate, fed through a span buffer, was the
earliest (gate output 2.413 ns, subtree mean 4.006 ns), and the register
file's gate, behind four balancing buffers and a leaf buffer, the latest
(3.189 ns, mean 4.577 ns). Within a subtree the skew is 0.14 to 0.40 ns.
No target is set on the skew. The clock report gives it per group, so
that the macros' designed lead is read apart from it.

The SDC is read again once the tree is built, so that clocks are
propagated and the port budgets count from the mean arrival at the
registers. The flow's SDC leaves ``scan_en`` and ``test_mode`` free, so
that hold repair covers the scan paths and the open clock gates of scan
shift together with the functional paths. It also times hold between the
two clocks, which are in phase in scan shift and asynchronous in
``func``, and it takes the tester's 50 fF on ``s_axis_tready``. Hold repair uses the approved
buffers, since the delay cells are not approved.

10.6 Approved cells
-------------------

A script derives the approved cell list from the installed library at
build time. It binds synthesis, every repair step, the clock tree, hold
repair and fill. The removed classes are: drive-0 cells, drives 12 and 16
except clock buffers, the delay-gate and clock-delay families, four-input
NORs, and-or cells with inverted inputs, flops with asynchronous set, and
low-power-flow and probe cells.

Synthesis also leaves ``a222oi_1`` out of its mapping, although the cell
stays approved. It has no stronger size, and its rise transition at ss
reaches the 0.5 ns limit into about 5 fF, so it fails the limit with any
routed load.

10.7 Scan
---------

Every flop except the first stages of the reset synchronizers is a scan
flop. The flops form eight chains whose lengths differ by one at most,
stitched after global placement. The APB domain's flops lead the first
chain, so one lockup latch (``dlxtn``, open while the APB clock is low)
joins it to the core domain. Within a domain, each clock gate's registers
are walked together in horizontal bands of 40 um, in alternate
directions, so that shift paths stay inside one subtree and need little
hold repair. A synchronizer's first stage is followed by its own second
stage, so it feeds nothing else and no chain ends on it.

Each ``scan_out`` port is driven through an ``and2`` with ``scan_en``,
placed at the port. Outside scan shift the port is held low, as the RTL
ties it, so the last register of a chain is no port register in the
functional mode and its clock arrival does not count in the port skew of
that mode. The rtl and equivalence checks compare the block with
``scan_en`` at 0 and leave ``scan_out`` out, the crossings are unchanged
since the gate's inputs are a register and a static pin, and the scan
shift simulation holds ``scan_en`` at 1.

Every flop is clocked on the rising edge. A chain that mixed edges would
shift a falling-edge flop's bit one cycle early and lose the bit of the
flop ahead of it, so the scan shift simulation checks that each chain's
delay in cycles equals its number of flops. The floorplan check in CI
walks each chain through the database and checks its length, its lockup
latches and its last flop.

11. Sizes and budgets
=====================

11.1 Timing budget
------------------

A core stage at the slow corner has 12.5 ns less 0.35 ns of uncertainty
and 5% derate, about 11.5 ns including the register. A full adder or a
4-input mux costs about 1.2 ns there, so every multiplier is pipelined
over two stages, and the lanes' 40-bit add with its forwarding mux has a
stage of its own.

11.2 SRAM read margin
---------------------

The macro launches its read data from the falling edge of its clock, and
the data is captured at the next rising edge. The kit's typical Liberty
gives 0.34 to 0.48 ns from the falling edge, which is optimistic by 3 to
6 ns. The read of port 1 was therefore simulated in ngspice from the kit's
netlist of the macro, on an array reduced to the rows in use with the
line capacitance of the bit cell layout on every bit and word line
(runs/s01_sram_read_access.rst, runs/s02_sram_read_views.rst). The
Liberty view of the earlier macro of the same 32 x 256 organization in
the kit, ``sram_1rw1r_32_256_8_sky130`` (168,000 um2 against 190,713), at
TT, 1.8 V and 100 C gives 5.919, 6.302 and 7.834 ns from the falling edge
at 1.7, 6.9 and 27.6 fF, which agrees with the simulation. Its views at
25 C and 0 C give 0.4 to 0.7 ns, like the typical view of the macro in
use.

At ss_100C_1v60 the read takes 6.69 to 6.85 ns from the falling edge with
2 to 30 fF on ``dout1`` and a 4.0 ns high phase, so a 50% clock leaves the
data 0.5 to 0.6 ns after the capture edge. The access runs from the
falling edge, because the word line and the replica column that times
the sense enable start there, so the core clock is high for only 3.7 ns
of its 12.5 ns period (``create_clock -period 12.5 -waveform {0 3.7}``).
The clock generator holds the falling edge within 0.2 ns of that point,
and the functional SDC gives the falling edge a source latency of -0.2
to +0.2 ns. STA then times the read from the latest falling edge and the
macros' 3.0 ns minimum high pulse from the earliest, through the tree's
duty distortion at every corner. The pulse floor is the shortest high
phase simulated at ss and tt, 3.0 ns, at which every write was right and
the reads behaved as at 4.0 ns. A shorter high phase cuts the self-timed
precharge. Only the macros and the clock gates' latches see the falling
edge, because the block has no falling-edge flops.

The read budget at ss, with the latest falling edge at 3.9 ns, is listed
below for a capture register at the pin. The output edge of the macro is
slow at every load (1.0 to 1.5 ns at ss, 0.9 to 1.0 ns at tt), because
the sense amplifier drives the pin, so each ``dout1`` pin drives its
capture register alone, placed at the pin, and the net is never
buffered. A repeater would add its own delay to the slow edge and take
about 0.4 ns more.

=================================  ==========
Part                               ss (ns)
=================================  ==========
Latest falling edge                3.90
Access at 5 fF                     6.71
Macro derate (10%)                 0.67
Uncertainty                        0.35
Register setup at a 1.4 ns edge    0.3 to 0.5
Total                              11.9 to 12.1
=================================  ==========

The difference between the capture register's earliest clock and the
macro pin's latest falling clock, net of the path that both share, is
taken per macro from STA on the routed layout. ``make sram_read_report``
gives the read slack per macro at every corner, with the falling edge at
each end of its window, and the macros' high pulse.

In run r13 the read met its setup at every corner, as listed below for
ss_100C_1v60, with the falling edge at the latest and the earliest end of
its window. The macros' high pulse at ss was 3.158 ns at the earliest
falling edge against the 3.0 ns floor.

===================  ===================  ===================
Macro                Latest edge (ns)     Earliest edge (ns)
===================  ===================  ===================
lane 0, part 0       +0.190               +0.590
lane 0, part 1       +0.489               +0.889
lane 0, part 2       +0.194               +0.594
lane 1, part 0       +0.316               +0.716
lane 1, part 1       +0.066               +0.466
lane 1, part 2       +0.280               +0.680
binner               +0.419               +0.819
===================  ===================  ===================

Each corner has its own timing view of the macro, written at build time
by ``flow/macro_views.py`` from the kit's typical view and the decks'
summary (``flow/sram_timing.json``). A view carries the access from the
falling edge with its rise transition over the load, a rising-edge arc
for the falling output with the lesser of the kit model's 1 ns output
hold and the simulated fall, and the 3.0 ns high pulse on both clock
pins. The kit's setup and hold on the inputs and the 10% derate on the
macro stay. The falling output appears at the precharge after the rising
edge (2.9 to 4.1 ns at ss and 1.7 to 2.1 ns at tt), so the capture hold
has the kit's 1 ns as its delay. The project's own capture hold check
stays in ``make signoff`` beside STA's. It takes the model's 1 ns hold
with the SDC's early derate on the macro and the hold uncertainty, as STA
does, and leaves out the credit for the clock path that the macro and the
register share and the wire from the pin to the register. Its margin
therefore lies under STA's slack by that credit (0.424 ns at ss in run
r14) and by the register's hold on the other data edge.

The views carry the kit's typical setup (0.103 ns) and hold (-0.056 ns)
on every input pin at every corner, and the SDC's derate covers delays,
not checks. The table below gives the worst slack on each group of input
pins from ``make sram_read_report`` on run r17's routed database with the
sign-off run's parasitics. Port 0 only writes, so ``web0`` and ``wmask0``
are tied and not timed.

=========  =====  ======================  =====================
Pins       Count  Setup slack, ss (ns)    Hold slack, ff (ns)
=========  =====  ======================  =====================
addr0      56     +8.248                  +0.321
din0       224    +9.293                  +0.266
csb0       7      +8.679                  +0.199
addr1      56     +6.659                  +0.602
csb1       7      +6.068                  +0.703
=========  =====  ======================  =====================

The least setup slack at ss is 59 times the view's setup figure, so the
setup was not simulated at ss. The least hold slack at ff, on ``csb0`` of
lane 0 part 2, covers a true hold of up to +0.143 ns against the view's
-0.056 ns, since the macros' clock now leads their registers (section
10.5). In r16 it was +0.077 ns on ``din0``. The hold of the macro's
inputs at ff was not simulated, and rests on the kit's typical figure.

The decks are estimates. They leave out the wire resistance of the bit
and word lines, the periphery wiring, mismatch and supply drop, and they
lump the line load to ground, so the figures are optimistic. At ss they
also show reads that resolve to the wrong value, which no clock waveform
in the simulated range removes (runs/s02_sram_read_views.rst, section 3).
With port 0 writing the row that port 1 reads, every 1 read after a 0 is
read as 0, and with port 0 in another row 24 to 26 of the 40 reads of a
0 after a 1 keep the 1 (16 to 22 with port 0 idle). The views take the timing of the reads that
resolved right. The block meets each of these cases. A monitor bound to
each macro in the bench (``make sram_ports``) counts the reads on port 1
by what port 0 does on the same edge: over the bench's twelve runs, 20.0%
of the 5,038,449 reads come with port 0 writing the other word of the
same row, 0.18% with it writing the same word, 67.7% with it writing
another row and 12.1% with it idle (runs/s03_sram_ports.rst). Since the decks fail with port 0 in
another row or idle as well, no schedule of the two ports removes the
fault, and the fix lies in the macro. These reads are an open item of the
macro at the slow corner.

11.3 Cell count
---------------

The specification estimates the block at about 35,000 standard cells with
three lanes and ten macros. The block has two lanes and seven macros, and
its planned size is about 67,000 cells after synthesis. Every count in
this section is the cell count of the synthesis statistics, which includes
the macro instances.

The counts at the first synthesis and at the RTL freeze are listed below.
The area mapping is that of ``make cell_count``. The delay mapping is the
flow's synthesis (``make synth``), with a target of 8.0 ns.

================================  =====  =======  ======
RTL                               LANES  Mapping  Cells
================================  =====  =======  ======
specification's estimate          3      \-       35,000
commit c355969, first synthesis   3      area     57,032
commit c355969, first synthesis   2      area     50,732
commit 784e27f, RTL freeze        2      area     51,528
commit 784e27f, RTL freeze        2      delay    67,138
planned size                      2      delay    67,000
================================  =====  =======  ======

The first synthesis set ``LANES`` to 2, the count nearer to the estimate,
at the cost in throughput given in section 5.2. Up to the freeze the RTL
grew by 796 cells in the area mapping. The larger step is the flow's
mapping. It maps for the delay target, with Kogge-Stone adders and 4,324
buffers (``buf`` and ``clkbuf`` cells), where the area mapping has 3. It
also maps every enable flop as a plain flop with its enable in logic,
because an enable flop would become the slower ``sedfxtp`` at scan
replacement, and the area mapping has 6,222 enable flops. Of the 67,138
cells, 7 are macros, 10,074 are flops and 2 are tie cells. Without the
1,268 ``buf`` and the tie cells the count is 65,868, and without the
3,056 ``clkbuf`` cells as well it is 62,812. Runs r06 and r07 counted
66,501 and 66,533 on the same RTL, before the synthesis script mapped
arrays to registers ahead of generic synthesis.

A synthesis with the flow's script that keeps each unit as a module gives
the counts below. Its total is 1,008 cells above the flat netlist, because
flat synthesis optimizes across unit boundaries. It merges registers that
hold equal values, removes registers whose outputs the next unit does not
use, shares tie cells and buffers the netlist as a whole, and keeps 16
flops fewer.

=========================  ======  ======  ==========================================
Unit                       Cells   Flops   Main contents
=========================  ======  ======  ==========================================
``bmx_basis``              23,858  2,900   seven multiply steps of two 12 x 12
                                           products each, two term banks of
                                           16 x 24 bits, history of eight samples
``bmx_cordic``             11,036  1,571   16 stages of x, y and angle adders with
                                           the sample's I/Q carried along, gain
                                           multiply
``bmx_solver``             9,685   1,174   24 x 24 Booth multiplier, two 54-bit
                                           accumulators, normalization shifter,
                                           sequencing
``bmx_lane``, lane 0       6,554   1,058   as lane 1, and lane 1's packet
``bmx_lane``, lane 1       6,341   989     four 12 x 12 products, 80-bit capture
                                           and retime registers, forwarding, two
                                           40-bit adds
``bmx_regs``               5,561   1,489   coefficient file of 16 x 56 bits,
                                           configuration, read multiplexer
``bmx_sched``              2,574   212     two 24-bit operand multiplexers over
                                           the 16 terms per lane, update walk
``bmx_binner``             1,499   450     32-bit read-add-write loop, bin
                                           selection
``bmx_stream_in``          614     157     skid buffer, framing, sample count
``bmx_apb_bridge``         256     84      APB slave with its synchronizers
other                      168     6       SRAM wrappers with the 7 macros,
                                           clock gates, synchronizers, top level
hierarchical total         68,146  10,090
flat netlist of the flow   67,138  10,074
=========================  ======  ======  ==========================================

Most of the difference from the estimate lies outside the lanes. The
basis generator, the CORDIC and the solver alone take 44,579 cells, more
than the whole estimate. Every multiplier is pipelined over at least two
stages, with its partial sums registered between them. The basis chain
has 14 such multipliers, and each lane has the four products of a
conjugate multiply. The CORDIC has one registered stage per iteration,
and the solver has 24-bit operands and 54-bit sums. The 10,074 flops make
up 15% of the count.

Scan replacement later in the flow adds only its scan-enable buffers to
the count. In the scan stage, 10,071 flops become scan flops one for one,
the first stages of the three reset synchronizers stay plain, and 65
buffers drive the scan enable. The cell area grows from 551,963 to
619,854 um2 (12.3%), taps not counted. Taps, repair buffers, the clock
tree and fill are added in the later stages and are not part of the
planned size.

12. Verification plan
=====================

The reference model (model/) implements the interface specification and
the solver arithmetic of section 7.1 in Python, and generates the
testbench's cases. The self-checking testbench is written from the
specification. Its runs are listed below, each checked exactly against
the model or against its own implementation of the specification's
arithmetic.

=====================  =====================================================
Run                    Content
=====================  =====================================================
workload               K = 16 records back to back, throughput with the
                       solver idle and busy, activity for power
cases (three runs)     model cases: K = 16, K = 2 held, K = 7 custom terms,
                       back-to-back records, singular records, PA recovery
cases, length          records of exactly 32,768 samples and longer
cases, binner          saturation, reference phase near 180 degrees
reset_core             core reset swept over the cycles of an APB transfer
reset_apb              APB reset swept likewise
reset_both             both resets together from a random state
pacing_k2, pacing_k4   solver start and APB slots in mid-record
bin_clear              binner clear in mid-traffic on the busiest bin
ordering               the ordering cases of the interface, section 5.6
=====================  =====================================================

The sign-off command runs the testbench on the RTL and the final netlist
and judges coverage, mutants, equivalence, crossings, timing, layout and
the decks. The project's own checks cover what it does not measure, and
each of them is seen to fail on a bad input in tests/cases.

======================  ====================================================
Check                   Content
======================  ====================================================
four-state reset        no control output is unknown after reset, in
                        Icarus (tests/fourstate/)
scan shift              every chain of the final netlist is flushed in
                        shift mode, and its delay equals its flop count
                        (scripts/scan_shift.py)
layout audit            every instance of the routed database is on the
                        approved list, hold buffers take under 8% of the
                        standard-cell area, and utilization over the L
                        is below 70% (scripts/audit_layout.py)
floorplan and scan      outline, utilization, halos, notch, channels,
                        pins, macros, layers, scan flops and chains on the
                        placed database (scripts/check_floorplan.py)
SRAM capture hold       at every corner, the macro's early clock arrival
                        plus the model's 1 ns output hold, less the
                        capture register's late arrival and its own
                        hold, is at least 0.15 ns
                        (scripts/sram_capture_hold.tcl)
hand-off views          the abstract's size, pins and layers and the
                        pin-order file against the database, and the
                        timing models' port arcs against the sign-off
                        run's port timing (scripts/read_views.tcl)
======================  ====================================================

The 0.15 ns floor of the capture hold covers a 10% derate of the
typical-only model on its 1 ns hold and the core clock's 50 ps hold
uncertainty. A clock report (scripts/clock_report.tcl) gives the insertion
delay and skew of each clock in each mode at every corner from the same
parasitics, for the top's balancing. The SDC sets no slew limit on clock
paths, so the project needs no clock-pin slew check of its own. The
sign-off command's limit of 150 ps at the typical corner applies.


13. RTL freeze
==============

The RTL is frozen at commit 784e27f, after the timing changes that the
first clock tree run called for. On that commit the testbench passes all
12 runs, coverage is 98.3% of lines and 97.5% of branches, and the
mutants check catches 29 of 30 mutants and 19 of 20 control mutants
(``make function``). A later change to rtl/ needs a reason from a report,
a review finding or a failing test, and is listed here with it.
