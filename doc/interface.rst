==========================================
bmx interface: ports, registers and timing
==========================================

.. ---------------------------------------------------------------------------
.. interface.rst : ports, registers and port behaviour of bmx
.. ---------------------------------------------------------------------------

1. Overview
===========

The bmx block accumulates the Gram matrix and cross-vector of a
generalized memory-polynomial model from a record of stimulus and response
samples, solves the normal equations at the end of the record, and keeps
AM/AM and AM/PM statistics in 64 bins. Samples arrive on an AXI4-Stream
port in the core clock domain. Software configures the block and reads
results over APB in its own clock domain.

Every value below that a testbench needs is stated once. Section 6 gives
the arithmetic that makes the Gram sums, bins and coefficients exact.
Release 2.2 has the base register map, and release 2.3 has its ECO 1
revision, which adds an interrupt flag (section 4.3).

2. Ports
========

The block has the following ports. Widths are in bits. Budgets are the
external delays in the functional mode, relative to the named clock.

=================  =====  =====  =========  ===============================
Port               Dir    Width  Clock      Function
=================  =====  =====  =========  ===============================
``clk``            in     1                 core clock, 80 MHz, see below
``rst_n``          in     1                 core reset, active low
``apb_pclk``       in     1                 APB clock, 50 MHz, asynchronous
``apb_presetn``    in     1                 APB reset, active low
``s_axis_tdata``   in     64     clk        sample beat, see 3.1
``s_axis_tvalid``  in     1      clk        beat valid
``s_axis_tlast``   in     1      clk        last sample of a record
``s_axis_tready``  out    1      clk        beat accepted when high
``apb_paddr``      in     12     apb_pclk   byte address, bits 1:0 ignored
``apb_psel``       in     1      apb_pclk   APB select
``apb_penable``    in     1      apb_pclk   APB access phase
``apb_pwrite``     in     1      apb_pclk   1 for a write
``apb_pwdata``     in     32     apb_pclk   write data
``apb_prdata``     out    32     apb_pclk   read data
``apb_pready``     out    1      apb_pclk   transfer complete
``apb_pslverr``    out    1      apb_pclk   transfer error
``irq``            out    1      clk        interrupt, active high, level
``test_mode``      in     1                 0 in functional operation
``scan_en``        in     1                 0 in functional operation
``scan_in``        in     8      clk        scan chain inputs
``scan_out``       out    8      clk        scan chain outputs
=================  =====  =====  =========  ===============================

The core clock is high for 3.7 ns of its 12.5 ns period, with the
falling edge 3.5 to 3.9 ns after the rising edge, because the SRAM macros
launch their read data from the falling edge. Every port of the core
domain is timed from the rising edge.

In functional operation ``test_mode`` and ``scan_en`` are held at 0. The
scan ports are present in the RTL so that the RTL, the netlist and the
abstract agree. In the RTL ``scan_out`` is driven low and ``scan_in`` is
not read. Scan chains are stitched in the layout flow.

3. Sample stream
================

3.1 Beat format
---------------

One beat carries one sample, with all fields in 16-bit two's complement.

=============  ==========================================
Bits           Field
=============  ==========================================
15:0           stimulus in-phase, x I
31:16          stimulus quadrature, x Q
47:32          response in-phase, y I
63:48          response quadrature, y Q
=============  ==========================================

A beat is transferred on a rising edge of ``clk`` where ``s_axis_tvalid``
and ``s_axis_tready`` are both high. The beat with ``s_axis_tlast`` high
is the last sample of a record. A record holds 1 to 32,768 samples.

3.2 Acceptance
--------------

``s_axis_tready`` is low while the core reset is asserted and until the
third rising edge of ``clk`` after ``rst_n`` rises (section 7.4). It is
also low in these cases:

* The next beat starts a record and no record set is FREE (section 5.1).
* The next beat starts a record and a sample of the previous record is
  still in the front end ahead of the term register (stream input,
  CORDIC, term issue or multiplier chain). This keeps one configuration
  across a record, since the configuration is sampled when the first beat
  of a record is accepted. The gap between records is therefore about
  36 + K cycles.
* The front end is full, because the lanes are slower than the stream.

``s_axis_tready`` does not depend combinationally on ``s_axis_tvalid``.
Once a beat is offered, the source must hold it until it is accepted.

3.3 Record length
-----------------

The block counts the samples of a record. If the 32,768th sample of a
record arrives without ``s_axis_tlast``, the block closes the record at
that sample and solves it as usual, sets the LENGTH_ERROR flag, and then
accepts and discards every beat up to and including the next beat with
``s_axis_tlast``. The discarded beats do not enter the binner. The next
record starts with the beat after that one.

4. APB port
===========

4.1 Transfers
-------------

The port is an APB slave (AMBA APB protocol, version 2.0) with 32-bit data
and wait states. A transfer that reaches the core takes at least four
``apb_pclk`` cycles in the access phase, because it crosses into the core
clock domain and back. A transfer refused because the core is in reset
takes at least two.
``apb_pstrb`` and ``apb_pprot`` are not present, and every write is a full
word. Bits 1:0 of ``apb_paddr`` are ignored.

A transfer completes with ``apb_pslverr`` high, and has no effect, in
these cases:

* the core reset is asserted, or was asserted after the transfer started
  and before its last ``apb_pclk`` cycle (a write can then have been
  performed before the reset, and the reset clears its effect). A core
  reset that asserts in the last cycle of a transfer does not change its
  response;
* the address is not in the register map of section 4.3;
* a write to a read-only register or window;
* a write of a value outside a field's range, where section 4.3 says so;
* a read of the set window while the selected set is not HELD.

A read that completes with ``apb_pslverr`` returns zero.

4.2 Ordering
------------

Transfers are performed in the core domain one at a time, in the order
of the APB bus. A write has taken effect in the core when its transfer
completes, so a following read returns the new value. A command (CMD
register) is accepted when its transfer completes, and its effect then
follows in the core as section 5 describes.

4.3 Register map
----------------

The map occupies the 4 KB address space as follows.

============  ==========  ==============================================
Offset        Access      Contents
============  ==========  ==============================================
0x000-0x0FC   as listed   control and status registers, table below
0x100-0x1FC   RO          coefficient file, section 4.5
0x200-0x4FC   RO          binner words, section 4.6
0x500-0x5FC               not mapped
0x600-0xF7C   RO          set window, section 4.7
0xF80-0xFFC               not mapped
============  ==========  ==============================================

The control and status registers are listed below. RW fields read back
what was written. W1C bits are cleared by writing 1. CMD reads as zero.
Bits not listed read as zero, and writes to them are ignored. Offsets not
listed in the table are not mapped.

======  ============  =======  ======  ===========  =====================================
Offset  Register      Bits     Access  Reset        Field
======  ============  =======  ======  ===========  =====================================
0x000   ID            31:0     RO      see below    block identifier and version
0x004   CTRL          0        RW      0            AUTO_SOLVE: solve each full record
\                     4        RW      0            WINDOW_SET: set read by the window
0x008   CMD           0        W       \-           SOLVE: solve the HELD set in bit 4
\                     1        W       \-           RELEASE: free the HELD set in bit 4
\                     2        W       \-           BIN_CLEAR: clear every bin
\                     4        W       \-           SET: set for SOLVE and RELEASE
0x00C   STATUS        2:0      RO      0            state of set 0, section 5.1
\                     6:4      RO      0            state of set 1
\                     8        RO      0            SOLVER_BUSY: 1 exactly while a set is SOLVE
\                     9        RO      0            COEF_VALID
\                     10       RO      0            BIN_CLEARING
\                     12       RO      0            LAST_SET: set of the last solve
\                     20:16    RO      0            SINGULAR_TERM: term of the last SINGULAR
                                                    outcome, kept until the next one
0x010   FLAGS         0        W1C     0            SOLVED
\                     1        W1C     0            SINGULAR
\                     2        W1C     0            LENGTH_ERROR
\                     3        W1C     0            COEF_OVERRUN
\                     4        W1C     0            BIN_OVERFLOW
\                     5        W1C     0            HELD: a set has entered HELD (ECO 1)
\                     8        W1C     0            COEF_VALID: reads as STATUS bit 9, which
                                                    a write of 1 clears
0x014   IRQ_ENABLE    4:0      RW      0            enable of FLAGS bits 4:0
\                     5        RW      0            enable of FLAGS bit 5 (ECO 1)
0x018   NTERMS        4:0      RW      16           K, the number of terms, 2 to 16
0x01C   SHIFT         27:0     RW      0xBBBBBBB    seven 4-bit chain shifts, section 6.3
0x020   PIVOT         4:0      RW      16           pivot limit exponent P, 1 to 30
0x024   BIN_CFG       3:0      RW      9            bin shift B, 0 to 15
0x028   REF_PHASE     15:0     RW      0            reference phase, 2^16 per turn
0x02C   SET_COUNT0    16:0     RO      0            samples in set 0, kept until the next
                                                    record starts in the set
0x030   SET_COUNT1    16:0     RO      0            samples in set 1, kept until the next
                                                    record starts in the set
0x034   BIN_VALID0    31:0     RO      0            valid bits of bins 31 to 0
0x038   BIN_VALID1    31:0     RO      0            valid bits of bins 63 to 32
0x040   TERM0         10:0     RW      see below    definition of term 0
...     ...
0x07C   TERM15        10:0     RW      see below    definition of term 15
======  ============  =======  ======  ===========  =====================================

A write to NTERMS outside 2 to 16, to PIVOT outside 1 to 30, or to CMD
with more than one of bits 2:0 set, completes with ``apb_pslverr`` and
has no effect. A write of 0 to bits 2:0 of CMD has no effect.

The two revisions of the map are told apart by ID, as listed below. The
fields marked ECO 1 exist only in the ECO 1 revision. In the base map,
bit 5 of FLAGS and of IRQ_ENABLE reads as zero and ignores writes.

========  =======  ==========  ===========================================
Revision  Release  ID          Bit 5 of FLAGS and IRQ_ENABLE
========  =======  ==========  ===========================================
base      2.2      0x424D5801  not present
ECO 1     2.3      0x424D5802  HELD and its interrupt enable
========  =======  ==========  ===========================================

4.4 Term definitions
--------------------

Each TERM register defines one basis term (section 6.2).

=====  ===========  ==================================
Bits   Field        Meaning
=====  ===========  ==================================
2:0    DATA_TAP     m, delay of the data sample, 0 to 7
6:4    ENV_TAP      e, delay of the envelope, 0 to 7
10:8   ORDER        k - 1, with order k from 1 to 8
=====  ===========  ==================================

At reset, TERMt holds DATA_TAP = t mod 4, ENV_TAP = t mod 4 and
ORDER = t div 4, so the 16 terms form a memory polynomial of memory depth
4 and orders 1 to 4.

NTERMS, SHIFT, BIN_CFG, REF_PHASE and the TERM registers are sampled when
the first beat of a record is accepted. A write during a record takes
effect at the next record. PIVOT is sampled when a set enters SOLVE.

4.5 Coefficient file
--------------------

After a solve that succeeds, coefficient t of the model is
w_t = (RE + j IM) x 2^EXP, with these words at 0x100 + 16t.

=========  =======  =============================================
Offset     Bits     Field
=========  =======  =============================================
+0x0       23:0     RE, two's complement, sign-extended to 32 bits
+0x4       23:0     IM, two's complement, sign-extended to 32 bits
+0x8       7:0      EXP, two's complement, sign-extended to 32 bits
+0xC                reads as zero
=========  =======  =============================================

Terms at or above the record's K read as zero. The file is reset to
zero. A solve that is singular or skipped leaves the file unchanged.

4.6 Binner words
----------------

The binner word at offset 0x200 + 4a holds:

===========  ==========================================================
a            Contents
===========  ==========================================================
b            count of samples in bin b (unsigned, saturating)
64 + b       sum of abs(y) in bin b (unsigned, saturating)
128 + b      sum of phase differences in bin b (signed, saturating)
===========  ==========================================================

Bin b is 0 to 63. A word whose bin valid bit (BIN_VALID) is 0 reads as
zero. A read takes a cycle from the lanes (section 5.4).

4.7 Set window
--------------

The window reads the raw sums of the set chosen by CTRL.WINDOW_SET, which
must be HELD. Sum u of the set (section 6.4) is at 0x600 + 16u, for u
from 0 to U(K) - 1, where K is the set's term count.

=========  =======  ===============================================
Offset     Bits     Field
=========  =======  ===============================================
+0x0       31:0     real part, bits 31:0
+0x4       31:0     real part, bits 39:32, sign-extended
+0x8       31:0     imaginary part, bits 31:0
+0xC       31:0     imaginary part, bits 39:32, sign-extended
=========  =======  ===============================================

A read at or above U(K) returns zero without an error.

5. Operation
============

5.1 Record sets
---------------

The lanes' memories hold two record sets, 0 and 1. Each set is in one of
the following states, as read in STATUS.

=====  =======  ===========================================================
Code   State    Meaning
=====  =======  ===========================================================
0      FREE     available for a new record
1      ACCUM    a record is accumulating into it
2      FULL     the record has ended and its last update is written
3      SOLVE    the solver owns it
4      HELD     kept for software to read, solve or release
=====  =======  ===========================================================

A record starts in the FREE set with the lower number, when its first
beat is accepted. The set becomes FULL once the last sample's updates are
written. With CTRL.AUTO_SOLVE at 1 a FULL set goes to SOLVE as soon as the
solver is idle. With AUTO_SOLVE at 0 it goes to HELD. A FULL set that
waits for the solver follows the current value of CTRL.AUTO_SOLVE, so a
write of 0 moves it to HELD at once.

In the ECO 1 revision, FLAGS.HELD sets in the cycle in which either set
goes from FULL to HELD, whether AUTO_SOLVE was 0 when the record ended
or was written to 0 while the set waited. Software can therefore take
an interrupt instead of polling STATUS, and then read STATUS to find
which set is HELD. The flag stays set when the set leaves HELD, until it
is cleared. In release 2.2 nothing in FLAGS marks this step.

A CMD write with SOLVE moves the named set from HELD to SOLVE once the
solver is idle, and with RELEASE from HELD to FREE. A RELEASE of a HELD
set whose SOLVE waits for the solver frees the set and drops the SOLVE.
Either command on a set that is not HELD is ignored. When two sets wait
for the solver, the one that became FULL or was commanded first is solved
first.

5.2 Solve outcome
-----------------

The solve of a set ends in one of three ways. In each case the set then
becomes FREE, STATUS.LAST_SET names it, and FLAGS gains the bits listed.

============================  ================================  ===============
Case                          Coefficient file                  FLAGS set
============================  ================================  ===============
success                       written with the new w            SOLVED
record shorter than K         unchanged, no solve is run        SINGULAR
pivot below its limit         unchanged                         SINGULAR
============================  ================================  ===============

A success while STATUS.COEF_VALID is still 1 also sets COEF_OVERRUN, and
the new coefficients replace the old ones. A success sets COEF_VALID.
For SINGULAR, STATUS.SINGULAR_TERM gives the term whose pivot failed, or
31 for a record shorter than K.

5.3 Interrupt
-------------

``irq`` is high while any bit of FLAGS 5:0 is 1 with its IRQ_ENABLE bit
at 1. In release 2.2, which has no bit 5, the bits are FLAGS 4:0. ``irq``
is driven from a register in the core domain.

5.4 Cycles shared by the lanes
------------------------------

The lanes perform one update per lane per cycle. A cycle can instead
be given to the solver or to an APB read of the set window or of the
binner. While the solver is busy it owns every fourth cycle. An APB read
of the window or the binner takes one cycle, at least four cycles after
any other such cycle. The updates then move to later cycles. No sample
is lost or repeated, and no sum changes.

A sample takes N(K) cycles of the lanes, with L = 2 lanes in this
implementation:

=====================  ==========================================
Solver                 N(K), cycles per sample
=====================  ==========================================
idle                   max(3, ceil(U(K) / L))
busy                   ceil(4 max(3, ceil(U(K) / L)) / 3)
=====================  ==========================================

At K = 16, U = 152 and N is 76 with the solver idle and 102 while it
runs. While the solver is busy, N is the longest that one sample takes.
The slots fall every fourth cycle regardless of sample boundaries, so the
average is 4/3 max(3, ceil(U(K) / L)).

5.5 Binner clear
----------------

CMD.BIN_CLEAR sets STATUS.BIN_CLEARING. The block finishes the sample
whose binner updates are under way, holds the next sample until the
binner's own updates have been written, clears all 64 bin valid bits,
clears BIN_CLEARING and goes on. Every sample is thus counted either in
the totals before the clear or in those after it, and the split falls
on one sample boundary. A read of a binner word while BIN_CLEARING is 1
returns the word as it is at that moment.

5.6 Accesses that meet
----------------------

The outcome of accesses that meet on one resource is as follows.

===========================================  ==========================================
Case                                         Outcome
===========================================  ==========================================
Window read while the set is SOLVE or FULL   PSLVERR, no access
Window read of a HELD set                    the sum, exact, whatever else runs
Binner read during accumulation              the word after all earlier samples'
                                             updates to it, and none of later ones
Config write during a record                 takes effect at the next record
CMD SOLVE or RELEASE on a set not HELD       ignored, no error
CMD SOLVE while the solver is busy           the set waits in HELD, then SOLVE
Coefficient file read while it is written    each word old or new, and the whole new
                                             file is in place when SOLVED sets
Record start with no FREE set                ``s_axis_tready`` stays low
FLAGS write of 1 in the cycle a flag sets    the flag stays set, HELD (ECO 1) as well
CTRL.AUTO_SOLVE written while a set is FULL  the new value applies
===========================================  ==========================================

For a binner read during accumulation, the word returned includes the
update of that word by every sample whose update of it was issued before
the read's cycle, and none after. The three words of one bin can
therefore differ by one sample when read in turn.

6. Arithmetic
=============

6.1 Magnitude and phase
-----------------------

The CORDIC takes a 16-bit complex value v = (I, Q) and gives abs(v) and
its angle, by the following steps, in integers.

1. x = 4I, y = 4Q, z = 0 (20-bit two's complement).
2. If I < 0: x = -x, y = -y, z = 0x8000.
3. For i = 0 to 15: if y >= 0, then x, y, z = x + (y >> i),
   y - (x >> i), z + A_i; otherwise x, y, z = x - (y >> i), y + (x >> i),
   z - A_i. The shift is arithmetic and all three use the old x and y.
4. The angle is z modulo 2^16, with 2^16 per turn.
5. The magnitude is (x * 39797) >> 18, limited to 65,535.

A_i is round(2^16 atan(2^-i) / (2 pi)), rounding half away from zero:

8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

6.2 Basis terms
---------------

For each sample n the front end forms:

* X(n) = round12(x(n)), the stimulus in 12-bit I/Q,
* E(n) = min(4095, round16to12(abs(x(n)))), the envelope, 12-bit unsigned,
* Y(n) = round12(y(n)), the response in 12-bit I/Q,

where round12(a) = sat12((a + 8) >> 4) on each component, and
round16to12(a) = (a + 8) >> 4. sat12 limits to -2048 to 2047.

Term t, with taps m_t, e_t and order k_t, is computed in k_t - 1 steps:

* p_1 = X(n - m_t)
* p_(s+1) = sat12(round_sh(p_s * E(n - e_t), S_s)), for s = 1 to k_t - 1,
  on each component

where S_s is SHIFT bits 4s-1:4s-4 and round_sh(a, S) = (a + 2^(S-1)) >> S
for S > 0, and a for S = 0. Every >> is an arithmetic shift.
phi_t(n) = p_(k_t). Samples before the first sample of a record are taken
as zero.

6.3 Sums
--------

Over the N samples of a record, the sums are

* G[i][j] = sum over n of conj(phi_i(n)) phi_j(n), for 0 <= i <= j < K,
* c[i] = sum over n of conj(phi_i(n)) Y(n), for 0 <= i < K,

exact in 40-bit two's complement real and imaginary parts. A product is at
most 2 x 2048^2 = 2^23 in magnitude, so 32,768 samples cannot overflow.

6.4 Sum numbering
-----------------

The sums of a set are numbered u = 0 to U(K) - 1, U(K) = K(K+3)/2, row by
row: row i holds G[i][i], G[i][i+1] to G[i][K-1], then c[i]. Row i
starts at u = i(2K + 3 - i) / 2.

6.5 Binner
----------

For each sample, with magnitudes and angles from 6.1:

* bin b = min(63, abs(x) >> B), with B from BIN_CFG,
* the count word adds 1,
* the magnitude word adds abs(y),
* the phase word adds d, where d = (angle(y) - angle(x) - REF_PHASE)
  modulo 2^16, read as a 16-bit two's complement number.

Count and magnitude words saturate at 2^32 - 1, the phase word at
-2^31 and 2^31 - 1. A word that saturates sets FLAGS.BIN_OVERFLOW. The
first update of a bin after a clear writes the sample's values in place
of the old words and sets the bin's valid bit.

6.6 Solver
----------

The solver's fixed-point algorithm, its formats and its rounding are
given in the plan, section "Solver arithmetic". Its coefficients are
exact against the reference model.

7. Resets
=========

7.1 Core reset
--------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer on ``clk``. While it is asserted, every core register takes
its reset value, every set becomes FREE, the coefficient file and bins
valid bits are cleared, ``s_axis_tready`` is low, and every APB transfer
completes with ``apb_pslverr``. A transfer in progress when the core reset
asserts completes with ``apb_pslverr``. The memories keep their contents,
which are not used again: the first sample of a record writes without
reading, and a bin is written afresh after its valid bit is cleared.

7.2 APB reset
-------------

``apb_presetn`` is asserted asynchronously and released through a
two-stage synchronizer on ``apb_pclk``. It returns the APB port to idle
and drops a transfer in progress without a response. The core domain is
not reset. A write that the core had already started completes in the
core. A read that the core had already started is discarded. The first
transfer after the APB reset is not started until the core has finished
any access of the dropped transfer.

7.3 Minimum length
------------------

Each reset must be held low for at least 4 cycles of the slower of
``clk`` and ``apb_pclk``: 80 ns in the functional mode and 200 ns in the
scan shift mode. Assertion takes effect at once. The length covers the
two synchronizer stages of the released domain and the two stages of the
handshake synchronizer in the other domain, so that neither side can
act on a request made before the reset.

7.4 First cycle after reset
---------------------------

``s_axis_tready`` rises at the third rising edge of ``clk`` after
``rst_n`` rises, so the first beat can be taken at the fourth. An APB
transfer whose setup phase is in the first ``apb_pclk`` cycle after
``apb_presetn`` rises completes normally, with wait states until the core
can take it. After a core reset, a transfer whose setup phase falls in
the first two ``apb_pclk`` cycles after ``rst_n`` rises completes either
with ``apb_pslverr`` and no effect or normally, so the order is free
there. A transfer that starts later completes normally.
