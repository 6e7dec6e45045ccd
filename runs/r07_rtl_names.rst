==========================================================
r07: register names through synthesis for the rtl check
==========================================================

.. ---------------------------------------------------------------------------
.. r07_rtl_names.rst : rtl check against the RTL after the naming fix
.. ---------------------------------------------------------------------------

1. Run
======

The sign-off command's rtl check compares the final netlist with the RTL
register by register. It was run alone on placed databases of two
synthesis scripts, each built from the frozen RTL
(``signoff run signoff/bmx.toml --only rtl -j 2 -D flow=FOLDER -D
stage=STAGE``): build/r07 at ``3_4_detail`` with nets split before naming,
and build/r07n at ``2_1_floorplan`` with arrays also mapped to registers
ahead of synthesis. Each run took about seven minutes.

2. Cause
========

In run r06 the check found 1,008 of 9,523 registers whose next state
differed, 21 macro inputs, 732 RTL registers and 682 netlist registers
without a partner. The first guess in the pending list was the 11 flops
that synthesis leaves without a name. Splitting nets before naming gave
every array element its own output net, and changed nothing:

.. code-block:: text

   fail registers: 1013 of 9523 registers' next states differ from the RTL
   note: 732 registers of the RTL have no partner: u_regs.ref_phase[0], ...
   note: 682 registers of the final netlist have no partner: _112038_, ...

The lists of points showed the cause. The netlist held
``u_basis.product_sum_re_q[0]`` with 84 bits and ``[1]`` with more, where
the RTL has ``product_sum_re_q [1:STEPS]`` of 14 bits each. Yosys's memory
passes inside ``synth`` take such arrays as memories, merge their words
into wider ones and number them from zero, so the flops carry names that
no RTL register has. The check reads the RTL with the arrays mapped to
registers before any memory pass runs.

3. Fix
======

The synthesis script now maps every array to registers right after
reading the RTL (``proc -norom``, ``flatten``, ``memory_collect``,
``memory_map``), before ``synth``, and splits nets before it names the
flops. The cell count moved from 66,533 to 67,138.

=========================================  ==========  ==========  ==========
Figure                                     r06         nets split  arrays as
                                                                   registers
=========================================  ==========  ==========  ==========
registers compared                         9,523       9,523       10,283
registers whose next state differs         1,008       1,013       1
macro inputs that differ                   21          21          0
RTL registers without a partner            732         732         7
netlist registers without a partner        682         682         7
=========================================  ==========  ==========  ==========

4. The last register
====================

One register still differed, ``u_sched.walk_last``, and every difference
came through seven netlist flops without a name. They are loaded from
``u_basis.cur_k``, ``next_k_q`` and the scheduler's state, and feed only
``walk_last``'s compare of ``walk_cycle + 1`` with the table
``LAST_CYCLE[7*cur_k +: 7]``. Synthesis turns the table into a memory and
merges the register of ``cur_k`` into its read port, so the seven flops
hold the looked-up word: a register moved across logic. The check paired
them with the seven low bits of ``u_cordic.gain_sum_q``, which synthesis
removes. Turning off state machine extraction (``synth -nofsm``) left the
seven flops as they were, and ``synth -nordff``, which keeps registers out
of memory read ports, removed them. Two runs of the rtl check on
floorplan databases settled it:

==================================  ============================================
Netlist                             rtl check
==================================  ============================================
flow's script, ``[[retimed]]``      PASS, 7 of 7 items; 4,617 of 30,940 compare
entry for ``u_sched.walk_last``     points rest on 20,000 random cycles, and 47
                                    registers behind the entry never changed in
                                    them (875 s)
flow's script with ``-nordff``      PASS apart from the pending row, which then
                                    matched nothing; 3 of 31,004 compare points
                                    rest on the random cycles (570 s)
==================================  ============================================

The release run r08 was already placed with the flow's script, so its
sign-off configuration lists ``u_sched.walk_last`` under ``[[retimed]]``
with this reason. The ``-nordff`` netlist gives the stronger proof and is
the change for the next build.
