=======================================================
r07: SRAM read data hold and address pin slew
=======================================================

.. ---------------------------------------------------------------------------
.. r07_sram_pins.rst : SRAM capture hold and address pin drivers on r06
.. ---------------------------------------------------------------------------

1. Run
======

Both studies ran on copies of the r06 databases (``6_final.odb`` for the
hold, ``5_2_route_detail.odb`` for the address pins), with the parasitics
that the whole sign-off run of r06 extracted, or with parasitics extracted
afresh in the same way after an ECO (OpenRCX, max, nom and min rules for
ss, tt and ff, the sign-off cut resistances). Extracted in this way, the
r06 database gives the sign-off run's figures again (72.7 ps worst address
pin slew at ss). One corner was loaded in each OpenROAD session. The SRAM
has a typical view only, so every figure below rests on it and is an
estimate.

2. Read data hold at the capture registers
==========================================

The kit's Verilog model of the macro turns ``dout1`` to X 1 ns after the
rising edge at ``clk1`` (its ``T_HOLD``, a value the model itself calls
arbitrary), while the Liberty view puts the data change after the falling
edge, so STA's hold check at the capture registers (6.16 ns of slack at
ss) does not cover it. ``scripts/sram_capture_hold.tcl`` finds the
capture registers of every read data bit through buffers, and takes as
margin the macro's early ``clk1`` arrival plus the model's hold, less the
register's late clock arrival and its Liberty hold at that corner. It
passes at 0.15 ns, which covers the 10% derate of a typical-only view on
the 1 ns hold and the core clock's 50 ps hold uncertainty. The shared
clock path's early and late spread (0.31 to 0.39 ns at ss) and the delay
from ``dout1`` to ``D`` are not taken as credit.

The worst capture register of each macro at ss is listed below. The last
tile part of each lane reads 16 bits (tile bits 95:80 are never read).

==========================  ========  =========  ===========  ==========  ========
Macro                       ``clk1``  Registers  Capture      Register    Margin
                            (ns)                 clock (ns)   hold (ns)   (ns)
==========================  ========  =========  ===========  ==========  ========
lane 0, tile part 0         3.967     32         4.501        -0.152      0.619
lane 0, tile part 1         3.717     32         4.239        -0.128      0.605
lane 0, tile part 2         3.963     16         4.501        -0.157      0.620
lane 1, tile part 0         3.981     32         4.752        -0.174      0.403
lane 1, tile part 1         4.213     32         4.766        -0.130      0.577
lane 1, tile part 2         4.225     16         4.767        -0.153      0.611
binner                      3.955     32         4.475        -0.162      0.641
==========================  ========  =========  ===========  ==========  ========

The check passed at every corner, with the worst margin at lane 1, tile
part 0 each time:

.. code-block:: text

   sram_capture_hold: PASS ss_100C_1v60 worst margin 0.403 ns at g_lane[1].u_lane.u_tile.g_part[0].u_sram.u_macro, at least 0.150 ns with the model's hold of 1.000 ns
   sram_capture_hold: PASS tt_025C_1v80 worst margin 0.633 ns at g_lane[1].u_lane.u_tile.g_part[0].u_sram.u_macro, at least 0.150 ns with the model's hold of 1.000 ns
   sram_capture_hold: PASS ff_n40C_1v95 worst margin 0.749 ns at g_lane[1].u_lane.u_tile.g_part[0].u_sram.u_macro, at least 0.150 ns with the model's hold of 1.000 ns

The clock skew alone (0.52 to 0.77 ns at ss) matches the design review's
figure. The registers' own hold is negative at every corner (-0.13 to
-0.17 ns at ss), which lifts the margin above the 0.23 to 0.48 ns given
there. Each run in ``tests/cases/sram_hold_bad/runs.txt`` gave its verdict:
the model's hold set to 0.3 ns fails at -0.297 ns, and an unknown corner,
a missing SPEF, an expected count of eight macros and the unused read port
``dout0`` each stop with an error.

3. Address pin slew
===================

3.1 Pins and limit
------------------

The kit's Liberty sets ``max_transition : 0.04`` on exactly three buses,
``addr0[7:0]``, ``wmask0[3:0]`` and ``addr1[7:0]``. Every other pin has the
library's default of 0.5 ns. The sign-off entry under
``[[timing.macro_pin]]`` names the 16 address pins of each macro and no
other pin, and leaves out ``wmask0``. The mask pins are tied high by
``conb_1`` cells, so STA sees no edge there (1 ps at every corner) and the
sign-off run reported none of them.

The macro's Liberty measures slew from 10% to 90%, and the cells' from 20%
to 80%. OpenSTA converts at the macro pin (the pin's slew is 1.333 times
the driver's at every one of the 112 pins), so the 40 ps limit is 30 ps in
the cells' own tables.

3.2 Cause
---------

The load at each pin is mostly the macro's own 6.89 fF, since the nearest
row stands at the 5 um halo and the routed access wire is 3 to 13 um (1 to
2.4 fF). With no wire at all, the tables give the following slews at the
pin, for a 50 ps input edge:

=============  =========  =========  =========
Driver         ss (ps)    tt (ps)    ff (ps)
=============  =========  =========  =========
buf_8          59.3       35.9       26.8
bufbuf_8       66.3       40.1       29.7
clkbuf_16      67.9       41.1       30.1
clkinv_8       37.9       27.9       26.3
=============  =========  =========  =========

A two-stage buffer drives its output stage from a small first stage, and
that sets its edge at such a light load. Only the single-stage
``clkinv_8`` comes under 40 ps at ss, with about 2 ps left for the access
wire and its own input edge.

3.3 Attempts
------------

Three changes were tried, each judged by the slew at the pins at the
three corners. Attempts 1 and 3 were ECOs on the routed r06 database:
the changed cells were legalized, only the nets that changed were routed
again (incremental global routing, then detailed routing with no
violation left), and the whole design was extracted at each corner.
Attempt 2 swaps the cell in the timer on the extracted r06 parasitics,
since its output net stays where it was.

1. Buffer abutting the pin. Each ``buf_8`` was moved to the row site
   straight in front of its pin at the halo edge (the 48 pins of lane 0).
   The access wire of 31 pins changed, and the mean length went from 7.6
   to 6.8 um, but the slew barely moved.
2. Stronger driver. ``clkbuf_16`` and ``bufbuf_8`` in place of ``buf_8``
   on all 112 pins are slower, as the table above predicts.
3. Inverter pair. The pin geometry leaves no way to cut the load, so the
   driver's own edge was attacked instead: the ``buf_8`` was moved back
   and now drives a ``clkinv_8``, which drives a second ``clkinv_8`` in
   front of the pin. The ``buf_8`` keeps the address net's slow edge
   (0.35 to 0.58 ns at ss) off the pair. The first trial covered the 64
   pins of lane 1 and the binner, the second all 112 pins.

The worst slew over the pins of each attempt, with the number of pins
over 40 ps, is given below against r06 on the same pins.

=====================================  ===========  ===========  ===========
Attempt (pins)                         ss (ps)      tt (ps)      ff (ps)
=====================================  ===========  ===========  ===========
r06, buf_8 (112)                       72.7 (112)   45.6 (60)    34.0 (0)
1, buf_8 abutting, before (48)         70.4 (48)    44.5 (22)    33.3 (0)
1, buf_8 abutting, after (48)          70.0 (48)    44.1 (21)    33.1 (0)
2, clkbuf_16 (112)                     79.1 (112)   51.6 (112)   39.3 (0)
2, bufbuf_8 (112)                      75.9 (112)   45.5 (112)   33.5 (0)
3, inverter pair, before (64)          72.7 (64)    45.6 (38)    34.0 (0)
3, inverter pair, after (64)           43.1 (22)    26.6 (0)     19.7 (0)
3, inverter pair, all pins (112)       43.6 (37)    26.9 (0)     19.9 (0)
=====================================  ===========  ===========  ===========

On all 112 pins the pair met 40 ps at ss on 66 of the 70 met3 pins on
the macro's sides (38.1 ps at best) and on 9 of the 42 met4 pins on its
top and bottom edges. The met4 access wires carry two to three times the
capacitance of a met3 one of the same length, since they climb to met4
and run beside the neighbouring pins' wires (1.3 fF for 4.3 um at
``addr0[0]`` against 0.6 fF for 4.6 um at ``addr1[2]``). ``addr1[4]`` to
``addr1[7]`` sit at a 0.68 um pitch, so their four inverters stack up to
four rows deep, and the worst pin (``addr1[5]`` of lane 0, tile part 0,
11 um and 3.2 fF) came to 43.6 ps. The inverters' input edge was 50 to
53 ps at ss. Each fF of access wire added about 2.2 ps at the pin, so
40 ps holds up to about 1.5 fF of wire.

4. Open
=======

No attempt met 40 ps on every pin at ss. The best is the inverter pair,
at 43.6 ps worst against 72.7 ps in r06, with 75 of the 112 pins met, and
it meets the limit at tt and ff. The remaining cause is the macro's own
6.89 fF pin load against the fastest approved single-stage inverter, with
the access wire that the 5 um halo and the pitch of ``addr1[7:4]``
impose. The pair adds two stages to the address paths (setup slack at the
pins 7.464 ns before and 7.273 ns after at ss, hold slack 0.360 ns and
0.421 ns at ff). The ECO left 5 nets over the antenna ratio (no diodes
were added) and ran no timing repair. Legalization moved 383 cells, and
the design's worst setup slack at ss went from -0.436 to -0.445 ns in the
timer. The sign-off command was not run on the ECO database.
