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
of 20 control mutants are caught. The two clock-enable mutants survive.

====================================  ==========================================
Mutant                                Reason
====================================  ==========================================
bmx_basis.sv:99, carry-save row bit   the other input's bit 22 is always 0
22 inverted                           (rounding row), so the carry never changes
bmx_regs.sv:728, FULL compare in      feeds only the register block's clock
``set_moving``                        enable; every access that could see the
                                      late move wakes the block first
bmx_clock_gate.sv:12, a lane gate's   only adds clock edges that reload
test enable stuck at 1                unchanged values
====================================  ==========================================
