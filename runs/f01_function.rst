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
reading the generated logic. None has a test yet.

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
