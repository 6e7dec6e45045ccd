=============================================
r09: slew at the slow corner
=============================================

.. ---------------------------------------------------------------------------
.. r09_slew.rst : causes and fixes of the slew misses at ss
.. ---------------------------------------------------------------------------

1. Misses in r08
================

The release run r08 left 100 pins over the SDC's 0.5 ns transition at ss
in ``func`` (146 report lines with both ends of each wire) and 102 in
``shift``. They were sorted by the master of the cell that owns each pin
in the r08 database.

=========================================  =====  ===============================
Pins                                       Count  Driver
=========================================  =====  ===============================
outputs of ``a222oi_1`` and their          63     ``a222oi_1``, 15 to 25 um from
repeater inputs                                   a ``buf_2`` that repair placed
clock tree (macro clock buffers, four      15     ``clock_group_buffer_147``
leaf buffers of lane 0, the group                 (``clkbuf_16``)
buffer)
``s_axis_tready`` and its output buffer    2      ``output40368`` (shift only)
antenna diodes on the nets above           7      \-
others (register outputs, ``buf_8``,       the    \-
single gates)                              rest
=========================================  =====  ===============================

The lines below are from the sign-off report of r08 at ss in ``func``.

::

  _073484_/Y                              0.500000    0.692787   -0.192787 (VIOLATED)
  wire46005/A                             0.692787   -0.192787
  sram_clock_buffer_4/A                   0.586559   -0.086559
  clock_group_buffer_147/X                0.577015   -0.077015

2. Causes
=========

``a222oi_1`` has three series p-channel devices and no stronger size in
the kit. Its rise transition at ss is 0.42 ns into 3.3 fF and 0.67 ns into
8.4 fF from a sharp input (the kit's ss Liberty), so its own pin, a short
wire and the input of one repeater already exceed the limit. Repair can
neither size it up nor place a repeater close enough. The flow's
synthesis had mapped 507 of them, and 31 were over the limit after
routing.

The macro clock buffers stand at the macro's clock pins and are fed from
the net that feeds the capture registers' leaf buffer. In r08 one group
buffer (``clkbuf_16``) fed two macro clock pins on the far side of the
left-hand macros, 899 and 989 um away, together with four leaf buffers.
The placement estimate of the tree stage already gave 0.73 ns at ss on
that net and 0.54 ns on a second one (group buffer 132, two macro pins at
975 and 985 um), and the ECO stage leaves clock nets alone.

The tester's 50 fF on ``s_axis_tready`` in scan shift was not in the flow
constraints, which took the functional 10 fF.

3. Fixes
========

Synthesis leaves ``a222oi_1`` out of the mapping (``SYNTH_DONT_USE`` in
the Makefile, ``abc -dont_use``). The cell stays on the approved list. On
the r08 RTL the netlist has 67,462 cells against 67,138, and the area is
1,888,485 um2 against 1,886,951 um2.

A macro clock pin more than ``SRAM_CLOCK_REACH`` (300 um) from its feed's
buffer gets a ``clkbuf_16`` of its own beside that buffer
(``sram_clock_driver_N`` in flow/cts.tcl), so the long wire loads only its
own driver. The macro's clock is one stage later, which adds to the
capture hold margin. On the r08 placement 10 of the 14 macro clock pins
get a driver, and the tree stage's estimate at ss shows no clock pin over
the limit (15 with the r08 tree, same script and database).

The flow constraints take the tester's 50 fF on ``s_axis_tready``.

A larger ECO slew margin was tried and dropped. With 25% on the r08 routed
database, repair_design found 1,732 pins within the margin, inserted 3,939
buffers on 775 nets and left setup at -9.4 ns, so the stage keeps 10%.

4. Result
=========

Run r09 was signed off without its ECO stage (r09_signoff.rst). The
figures at ss are given below.

==================================  ============  ============
Pins over 0.5 ns at ss, func        r08           r09
==================================  ============  ============
``a222oi_1`` outputs and repeaters  63            0
clock tree pins                     15            0
``s_axis_tready`` (shift)           2             0
all pins                            100           478
==================================  ============  ============

The three fixes removed their classes. The total rose because r09's layout
had no ECO repair and because its global routing detoured about 450 nets
around the congested neck between the hub and lane 1 (r09_signoff.rst,
section 3), with slews up to 2.874 ns. The class stays open.
