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
approved cell list. It contains ten ``sky130_sram_1kbyte_1rw1r_32x256_8``
macros: three for each of the three lanes and one for the binner. The
sizing parameter ``LANES`` is 3. Ports, registers and the exact arithmetic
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
Every unit is one module in its own file, listed below with its cell count
from the first synthesis (section 11).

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
update cLANES + l in issue cycle c of the sample. The operands are
conj(phi_i) and phi_j, or conj(phi_i) and Y for the cross-vector.

5.2 Throughput
--------------

A sample needs ceil(U / LANES) issue cycles, and the binner's three
read-add-write updates set a floor of three. While the solver is busy
every fourth cycle is its own, so the issue cycles are spread by 4/3. The
table below gives N(K) at three lanes, the goal of the specification at
K = 16.

======  ======  ===================  =====================
K       U(K)    N, solver idle       N, solver busy
======  ======  ===================  =====================
2       5       3                    3
4       14      5                    7
8       44      15                   20
16      152     51                   68
======  ======  ===================  =====================

At 80 MHz and K = 16 this is 1.57 million samples per second, so a full
record of 32,768 samples accumulates in 20.9 ms.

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
E+1 (R)   macro port 1 samples the read address, first multiply stage
E+2       capture register takes the read data, product complete
E+3       retime register, product aligned
E+4       forwarding mux and 40-bit add into the sum register
E+5       macro port 0 samples the write
========  ==============================================================

The first sample of a record writes its products without reading, which
clears the set.

5.4 Forwarding
--------------

A read at R misses the writes sampled at R to R+3. At the add, the sum
register holds the write of R+3 and a history of three registers holds
those of R+2, R+1 and R. Each carries its set and word address, and the
youngest match replaces the macro's data. The shortest distance between two
reads of one word is two cycles (K = 2 with the solver busy), within the
four that the forwarding covers. The reference model prints this distance
for every K at two and three lanes.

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
memory controller. The bounding box is about 1.4:1 and the starting
utilization is 46%, counted over the L. The sizes are derived from the
first synthesis in section 11.

10.2 Macro placement
--------------------

The macros are placed by the flow's own script, which finds them by
instance name. Each tile's read edge faces its lane's logic, where the
capture registers sit, and each write edge faces a channel of at least
100 um, either at the die edge or shared with a facing macro. Channels
between macros carry soft placement blockages.

10.3 Pins
---------

The stream pins sit on the two edges of the notch, next to the inner
corner, facing the capture memory controller. Every other pin sits in a
window on the bottom edge between lanes 1 and 2.

10.4 Power grid
---------------

The grid has met1 rails, met4 vertical straps over the standard cells and
met5 horizontal straps over the whole L, joined to the macros' met4
``vccd1`` and ``vssd1`` pins. The supply nets are VPWR and VGND. Signals
use met1 to met4. Met5 carries power only. The static IR drop limit is 3%
per rail at 8 mW per macro, which is an estimate.

10.5 Clock
----------

The clock enters at the bottom pin window. The unit clock gates sit at
the roots of their subtrees, and each macro's clock pins are balanced
with the registers that capture its read data, since the capture has only
the macro's 1 ns output hold as its hold margin.

10.6 Approved cells
-------------------

A script derives the approved cell list from the installed library at
build time. It binds synthesis, every repair step, the clock tree, hold
repair and fill. The removed classes are: drive-0 cells, drives 12 and 16
except clock buffers, the delay-gate and clock-delay families, four-input
NORs, and-or cells with inverted inputs, flops with asynchronous set, and
low-power-flow and probe cells.

10.7 Scan
---------

Every flop except the first stages of the reset synchronizers is a scan
flop. The flops form eight chains whose lengths differ by one at most.
Every flop is clocked on the rising edge, so a chain needs a lockup latch
only where it passes from one clock domain to the other.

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

The read data is launched at the falling edge, 6.25 ns after the read
edge, and captured at the next rising edge. On the kit's typical model it
arrives 0.34 to 0.48 ns after the falling edge, and its Verilog model uses
3 ns, which leaves 3.25 ns of setup margin. The capture's hold margin is
the macro's 1 ns output hold less the clock skew between the macro and its
capture registers. The kit's 100 C characterization of this organization
gives an access time of 5.9 to 7.8 ns, which is more than the half period
allows, so a read at that corner would be late. This is an open item,
whose fix is a shorter high phase of the read clock.
