=====================================================
f01: function checks, coverage and surviving mutants
=====================================================

.. ---------------------------------------------------------------------------
.. f01_function.rst : sign-off function checks and mutant survivors
.. ---------------------------------------------------------------------------

1. Run
======

``make function`` (the sign-off command with lock, design, bench, coverage
and mutants) on commit 52d30a6, then the mutants check again after the
cases ``chain_stress`` and ``solve_wait`` were added.

The bench and mutants checks were run again on the frozen RTL with the bench
unchanged (``signoff run signoff/bmx.toml --only bench,mutants -j 2``), and
each surviving mutant was written into a copy of the RTL and run through every
bench run with a monitor on the output ports.

2. Results
==========

The checks gave the following results.

=================  ===============================================
Check              Result
=================  ===============================================
bench              12 of 12 runs pass
coverage           98.3% of lines, 97.5% of branches
mutants, all       27 of 30 caught, then 28 of 30 with the cases
mutants, control   19 of 20 caught
=================  ===============================================

The first mutants run failed before any mutant was drawn: the design as
Yosys reads it gave zero sums. Yosys rewrites a part-select at a variable
position as a select with a negative offset, which Verilator 5.046
simulates at offset zero. The next-bank write of the basis generator is now
decoded into one enable per term.

3. Survivors
============

The mutants that still survive are listed below with the reason found by
reading the generated logic.

Two steps were later added to the ordering run for the two clock-enable
mutants. In ``quiet_hold`` a record streams into set 1 with no register
access from its first beat until 1,000 cycles after its last, while
automatic solving is off, and the first access is a window read. In
``quiet_solve`` the first access after such a record is a solve command on
set 1. Both steps pass and reach the state that each mutant changes, as a
scratch probe of the mutated netlist showed (1,875 cycles with set 1 FULL
and the register clock stopped for ``set_moving``; 107,079 lane clock edges
against 32,828 for the stuck test enable). The port traces stayed
identical in both cases, so both mutants still survive
(``signoff run --only bench,mutants``: 28 of 30 and 19 of 20 caught, the
same three survivors). The bench may not observe the gated clocks inside
the design, and the sign-off proof stopped undecided on both.

On the frozen RTL (commit 784e27f, ``make function``) the basis no longer
has the carry-save row of the first survivor, and 29 of 30 mutants and 19
of 20 control mutants are caught. The two clock-enable mutants survive. A
later run of the bench and mutants checks on the same RTL took 1,333 s and
gave the same verdict for every mutant.

Both survivors are equivalent at the ports, which the sign-off proof does not
decide in its time. The set_moving mutant inverts the FULL compare of set 1
only. While AUTO_SOLVE is 0 it keeps set 1 in FULL until the next clock edge
of the register block, where the frozen RTL moves it to HELD at once, and it
adds edges whenever set 1 is not FULL. FULL and HELD look alike to
``s_axis_tready`` and ``irq``, because neither is FREE. The accesses that
tell them apart (a STATUS read, a window read or a CMD write) raise the
block's request first, and the edge of that request makes the move before the
access is decoded. The added edges change only the dropped flag and the
registered window size, and both are loaded again before their next use.

The test enable mutant clocks lane 1 while it is idle. Those edges shift idle
operations through its pipeline with both SRAM ports deselected, and load
data registers that are loaded again before an operation reads them. The only
state that a stopped lane keeps and the mutant clears is the history of its
last writes. A packet that wakes the lane passes three edges before its
address is compared with that history, and these edges clear it in both
designs.

Each mutant was then written into a copy of the RTL, for set_moving with the
set 0 compare as well, and every bench run was repeated with a monitor that
hashes each change of an output port together with its time. All twelve runs
pass with hashes equal to those of the frozen RTL. The table below gives the
activity that the mutants change in the ordering run.

=================  ==============  ==============  =====================
Design             Register clock  Lane 1 clock    Cycles with set 1's
                   edges           edges           move late
=================  ==============  ==============  =====================
frozen RTL         64,338          32,828          0
set_moving         103,474         32,828          1,875
test enable at 1   64,338          107,079         0
=================  ==============  ==============  =====================

The survivors and the reason that no port can show them are listed below.

====================================  ==========================================
Mutant                                Reason
====================================  ==========================================
bmx_regs.sv:728, FULL compare of set  delays FULL to HELD until the next
1 in ``set_moving``                   register clock edge, which every access
                                      that can see the state causes first
bmx_clock_gate.sv:12, lane 1 gate's   clocks the idle lane, and the write
test enable stuck at 1                history that it clears is cleared anyway
                                      by the three edges before a new packet's
                                      first address compare
====================================  ==========================================

The equivalence rests on this reading of the RTL and on simulation. No
formal proof of it was run.
