===========================================
bmx: integration datasheet
===========================================

.. ---------------------------------------------------------------------------
.. integration.rst : outline, pins, power and timing for the top
.. ---------------------------------------------------------------------------

1. The block
============

The bmx block is delivered as one flat hardened block on sky130hd with
seven ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros inside. Its outline is
an L whose notch holds the capture memory controller, which drives the
sample stream. The block has two clocks, two resets, one supply pair
(VPWR and VGND at 1.8 V) and 171 signal pins. Signals are routed on met1
to met4, and met5 carries only the block's power straps.

This datasheet describes release 2.2, whose core clock is high for 3.7 ns
of its 12.5 ns period (section 7). Release 2.2 changes only the flow that
builds the layout. Its RTL, clock interface, constraints and limits are
those of releases 2.0 and 2.1. The clock pins of each SRAM macro now tap
the clock tree one level higher, on the input net of the group buffer
above the leaf buffer of their capture registers. A near pin's clock
therefore leads its capture registers by about one stage, and a far pin
arrives level with them (section 7). Before its first route, the touch
stage now takes off the wires over every pin that is reached on met1
alone, and on run r17 it routed clean without a second session. Release
2.2 is declared on run r17, one ``make signoff`` from a clean checkout of
commit 32933a8. Every figure below comes from run r17, that is from its
routed database, its whole sign-off run and the checks run on that
database, unless another run is named.

Run r17 is not signed off. The sign-off run gave SIGNOFF OPEN, with 29
checks passed and electrical open on the slew of the 416 SRAM read data
pins alone, at every corner. The project's own checks on the routed
database pass: the cell list audit, the scan shift simulation, the
four-state simulation, the views and their timing read-back, the SRAM
capture hold, the SRAM read report, the read data nets and the clock
report. The circuit simulation of the macro, which the project runs
itself, still shows wrong reads at the slow corner (section 12). Figures
through an SRAM macro rest on views whose read arcs come from that
simulation and whose other figures are the kit's typical ones, and are
estimates.

Release 2.3 is release 2.2 with ECO 1, which adds an interrupt source to
the register unit and mends a binner read. It is declared on run r20, one
``make signoff`` from a clean checkout of commit 9dccd16, and is not
signed off. Section 13 gives what it changes for integration and its
figures.

2. Views
========

``make views`` builds the views from the routed database into
``build/views/`` and reads them back against the database, and
``make views_timing`` then compares the timing models with the layout and
the sign-off run (section 10). The files are listed below.

===========================  ==============================================
File                         Content
===========================  ==============================================
``bmx.gds``                  layout, the flow's own stream of the routed
                             database
``bmx.lef``                  abstract: bounding box, pins on their layers,
                             obstructions over the L on every layer
``bmx.v``                    netlist without supply pins
``bmx.pg.v``                 netlist with VPWR and VGND on every cell
``bmx_ss_100C_1v60.spef``    parasitics with the maximum extraction rules
``bmx_tt_025C_1v80.spef``    parasitics with the nominal rules
``bmx_ff_n40C_1v95.spef``    parasitics with the minimum rules
``bmx_func.sdc``             functional mode constraints as timed on the
                             layout
``bmx_shift.sdc``            scan shift constraints as timed on the layout
``bmx_ss_100C_1v60.lib``     timing model at the slow corner
``bmx_tt_025C_1v80.lib``     timing model at the typical corner
``bmx_ff_n40C_1v95.lib``     timing model at the fast corner
``bmx.pins``                 pin order, one line for each signal pin
===========================  ==============================================

Fill and tap cells have no signal pin and are left out of both netlists.
The parasitics are extracted by OpenRCX with the cut resistances that the
sign-off extraction sets. For run r17 all three files equal the sign-off
run's own, apart from the date in the header.

The committed constraints count each port budget from the mean clock
arrival at the block's registers, which a procedure of the sign-off command
measures on the layout. The SDC views are therefore written by
``write_sdc`` after the committed files have been read on the routed
database with all three corners and their parasitics loaded. Each budget
then names one register clock pin (``-reference_pin``) that lies near the
mean at every corner, and the files stand alone. The sign-off command
picks its register at each corner on its own. For run r17 the register
of the view arrives within 1.1 ps of the sign-off command's at every
corner, for both clocks.

Each timing model is written in an OpenROAD session of its own with one
corner and that corner's parasitics loaded, since with several corners
loaded the fast model takes the slow corner's clock-to-output delays. The
session reads a copy of the functional SDC without
``set_driving_cell``, because the driver of the clock port would
otherwise be counted into every arc. Section 10 compares the models with
the layout.

3. Outline
==========

The die is an L in a bounding box of 2833.6 x 2023.68 um, with its origin
at the lower-left corner. The top-right quarter, 1416.8 x 1011.84 um, is
the notch for the capture memory controller. The outline, the pins and
the supply straps in this section and the next two were read from the
abstract and the pin list of run r17, which are written from its routed
database. The corners of the outline are listed below, anticlockwise from
the origin.

=======  ==========  ==========
Corner   x (um)      y (um)
=======  ==========  ==========
1        0.00        0.00
2        2833.60     0.00
3        2833.60     1011.84
4        1416.80     1011.84
5        1416.80     2023.68
6        0.00        2023.68
=======  ==========  ==========

Corner 4 is the inner corner of the notch. The L covers 4.30 mm2 of the
5.73 mm2 bounding box. The core lies 10.12 um inside the left and right
edges and 10.88 um inside the top and bottom edges.

The abstract gives the bounding box as its size and the L by its
obstructions, which cover the L on every layer and leave the notch free.
A placer that reads only the size must be told to keep the notch open.

4. Pins
=======

The stream pins lie on the two edges of the notch, next to its inner
corner, and every other signal pin lies in a window on the bottom edge.
Pins are 1.5 um deep from the outline, 0.14 um wide on met2 and 0.30 um
wide on met3. They are summarized by interface below. The order counts
from 1 along each edge, in x on the horizontal edges and in y on the
vertical edge, and ``bmx.pins`` gives each pin's order, layer and centre.

==============  ==================  =====  =======  ====================  ================================
Interface       Edge                Layer  Order    Centres (um)          Ports
==============  ==================  =====  =======  ====================  ================================
stream          notch, x = 1416.8   met3   1-34     y 1031.90 to 1099.22  ``s_axis_tdata[33:0]``
stream          notch, y = 1011.84  met2   1-33     x 1436.81 to 1495.69  ``s_axis_tdata[63:34]``,
                                                                          ``s_axis_tvalid``,
                                                                          ``s_axis_tlast``,
                                                                          ``s_axis_tready``
scan            bottom              met2   1-18     x 758.31 to 797.87    ``scan_in[7:0]``,
                                                                          ``scan_out[7:0]``,
                                                                          ``test_mode``, ``scan_en``
interrupt       bottom              met2   19       x 799.71              ``irq``
clock, reset    bottom              met2   20-23    x 802.47 to 808.91    ``rst_n``, ``clk``,
                                                                          ``apb_pclk``, ``apb_presetn``
APB control     bottom              met2   24-28    x 811.67 to 820.87    ``apb_psel``, ``apb_penable``,
                                                                          ``apb_pwrite``, ``apb_pready``,
                                                                          ``apb_pslverr``
APB address     bottom              met2   29-40    x 822.71 to 848.47    ``apb_paddr[11:0]``
APB write data  bottom              met2   41-72    x 850.31 to 922.07    ``apb_pwdata[31:0]``
APB read data   bottom              met2   73-104   x 923.91 to 995.67    ``apb_prdata[31:0]``
==============  ==================  =====  =======  ====================  ================================

Within each bus the bits rise with the order. The pins on the vertical
notch edge are 2.04 um apart and those on the horizontal notch edge
1.84 um. On the bottom edge the pins stand five met2 tracks apart,
snapped to the track grid, so neighbours are 1.84 or 2.76 um apart. The
window lies between the binner macro and lane 1, which is where the
block's clock tree starts.

Every input that the block reads enters through a buffer next to its pin,
and every output is driven by one. Seven inputs are not read
(``apb_paddr[1:0]``, ``apb_penable`` and ``apb_pwdata[31:28]``). The
abstract carries no antenna values, so the top's antenna check does not
see the gates behind the input pins.

5. Supplies and power grid
==========================

The supply pins VPWR and VGND are the horizontal met5 straps of the
block's grid, 1.6 um wide. Each net has a strap every 27.2 um, and the two
nets alternate 13.6 um apart. The straps are listed below, with the lower
edge of the lowest and the highest strap of each group.

=====  ===========  ======  ====================  ===================
Net    Arm          Straps  Lower edges (um)      Extent in x (um)
=====  ===========  ======  ====================  ===================
VGND   lower arm    37      y 23.68 to 1002.88    10.12 to 2823.48
VPWR   lower arm    36      y 37.28 to 989.28     10.12 to 2823.48
VPWR   left arm     37      y 1016.48 to 1995.68  10.12 to 1415.20
VGND   left arm     37      y 1030.08 to 2009.28  10.12 to 1415.20
=====  ===========  ======  ====================  ===================

Below the straps, met4 straps at a 27.14 um pitch run upright over the
standard cells, the met1 rails follow the rows, and the met5 straps join
the macros' met4 ``vccd1`` and ``vssd1`` rings directly.

Met5 is the top metal of the kit and the block obstructs it over the
whole L, so the top's grid joins the straps at their ends, on met5. The
ends lie on the left edge at x = 10.12 um for every strap, on the right
edge at x = 2823.48 um for the lower arm, and on the notch edge at
x = 1415.20 um for the left arm. The top must either run its own met5
straps at the same y coordinates up to these ends, or reach each end with
a met5 stub from its ring.

The static IR drop limit is 3% of 1.8 V per rail, divided between the
block and the top, since their drops add. The sign-off analysis feeds
each net at the two ends of every met5 strap alone, the points where the
top's grid joins it (``signoff/bmx_power_sources.toml``, written from the
routed database by ``make power_sources``). The sign-off of release
2.2's rebuilt database in runs e02 and r20 gave the figures below for the
block alone, with the workload's power of 132.0 mW (68.3 mW of it in the
macros, an estimate). ECO 1's sign-off in run r20 gave the same worst
drop on VPWR, 7.25 mV (0.40%), at 131.9 mW.

=====  ==================  ==========  =====================
Net    Worst drop (mV)     Share       Left to the top
=====  ==================  ==========  =====================
VPWR   7.25                0.40%       2.60%
VGND   6.77                0.38%       2.62%
=====  ==================  ==========  =====================

The top's own drop up to the strap ends must stay within the share left
to it.

6. Layers over the block
========================

The use of each routing layer inside the block is listed below. The
abstract obstructs every layer over the L, so no layer is left to the top
there, and the top routes around the block or through the notch.

=====  =====================================================
Layer  Use inside the block
=====  =====================================================
li1    cell wiring
met1   cell rails, signals
met2   signals, pins on the horizontal edges
met3   signals, clock tree, pins on the vertical notch edge
met4   signals, clock tree, upright power straps, macro rings
met5   power straps only, no signal wire
=====  =====================================================

7. Clocks
=========

The block has two asynchronous clocks, ``clk`` at 80 MHz and
``apb_pclk`` at 50 MHz. From release 2.0 the core clock is not a 50%
clock. It must reach the ``clk`` pin with the waveform below, in
functional mode, and the chip's clock generator must hold it.

===========================  =============================================
Parameter                    Value at the ``clk`` pin
===========================  =============================================
Period                       12.5 ns
High phase                   3.7 ns
Falling edge window          3.5 to 3.9 ns after the rising edge
Port budgets                 from the rising edge (section 9)
===========================  =============================================

The SRAM macros launch their read data from the falling edge of their
clock, and at ss_100C_1v60 the read takes about 6.7 ns from that edge in
a circuit simulation of the macro, so a 50% clock left no time before
the capture edge. The macros also need a high pulse of at least 3.0 ns at
their clock pins, below which the precharge is cut short. The functional
SDC gives the falling edge a source latency of -0.2 to +0.2 ns, so STA
times the read from the latest falling edge and the pulse width from the
earliest, through the tree's own duty distortion. The capture memory
controller, which abuts the block and drives the sample stream, shares
this clock and must time any falling-edge logic of its own against the
same window. In scan shift the tester's clock stays a 50% clock of 50 ns.

Each clock pin drives a ``clkbuf_16`` at the pin, and the core tree runs from the bottom pin window to one clock gate for
each unit. The insertion delays are listed below, from the clock pin to
the clock pins of the 9,992 ``clk`` registers and the 83 ``apb_pclk``
registers, on the rising edge. They are taken on the sign-off run's
parasitics, midway between early and late, with the ``buf_4`` driver of
section 9 on the clock pin, and are the same in both modes. The skew is
the latest arrival less the earliest.

==========  ============  ==============  ===========  =============  ===========
Clock       Corner        Earliest (ns)   Mean (ns)    Latest (ns)    Skew (ns)
==========  ============  ==============  ===========  =============  ===========
clk         ss_100C_1v60  3.939           4.333        4.803          0.864
clk         tt_025C_1v80  2.195           2.406        2.657          0.462
clk         ff_n40C_1v95  1.451           1.596        1.759          0.308
apb_pclk    ss_100C_1v60  4.141           4.160        4.184          0.043
apb_pclk    tt_025C_1v80  2.248           2.259        2.274          0.026
apb_pclk    ff_n40C_1v95  1.489           1.497        1.507          0.017
==========  ============  ==============  ===========  =============  ===========

At ss_100C_1v60 the earliest register is in lane 1 and the latest in
the register file, whose gate lies behind more balancing buffers.

In scan shift both clocks come from the tester in phase, and the APB tree
is lengthened at its root to bring its mean arrival near the core
clock's. On run r17 it lies 0.173 ns earlier at ss_100C_1v60 (0.147 ns
at tt_025C_1v80 and 0.099 ns at ff_n40C_1v95).

The 14 clock pins of the macros are not counted above. Each pin has a
``clkbuf_8`` of its own, fed from the input net of the group buffer above
the leaf buffer that clocks most of the macro's capture registers, one
stage above those registers. A near pin's buffer hangs on that net
directly, so the pin leads its capture registers by about one buffer. A
far pin, which lies more than 300 um from the feed along its route, is
reached through a ``clkbuf_16`` driver placed beside the group buffer
and arrives level with its capture registers. The arrival of each pin on the
rising edge and its lead over the mean arrival of its capture registers
are listed below, on the same parasitics as the table above. Both modes
give the same figures. A positive lead means that the pin's clock arrives
first.

==============  ========  ======  ========  =======  ========  =======  ========  =======
Macro           Pin       Feed    ss (ns)   Lead     tt (ns)   Lead     ff (ns)   Lead
==============  ========  ======  ========  =======  ========  =======  ========  =======
lane 0, part 0  ``clk0``  far     4.643     -0.096   2.581     -0.054   1.714     -0.032
lane 0, part 0  ``clk1``  near    4.185     +0.363   2.315     +0.213   1.535     +0.148
lane 0, part 1  ``clk0``  far     4.613     -0.120   2.563     -0.070   1.701     -0.041
lane 0, part 1  ``clk1``  near    4.236     +0.257   2.345     +0.148   1.555     +0.105
lane 0, part 2  ``clk0``  far     4.558     -0.071   2.526     -0.036   1.678     -0.020
lane 0, part 2  ``clk1``  far     4.442     +0.045   2.464     +0.025   1.636     +0.021
lane 1, part 0  ``clk0``  far     4.332     -0.175   2.413     -0.096   1.589     -0.058
lane 1, part 0  ``clk1``  near    3.887     +0.270   2.160     +0.157   1.421     +0.110
lane 1, part 1  ``clk0``  far     4.335     -0.181   2.416     -0.099   1.591     -0.060
lane 1, part 1  ``clk1``  far     4.201     -0.046   2.340     -0.023   1.541     -0.009
lane 1, part 2  ``clk0``  far     4.259     -0.101   2.372     -0.052   1.563     -0.028
lane 1, part 2  ``clk1``  far     4.097     +0.061   2.282     +0.038   1.504     +0.031
binner          ``clk0``  far     4.635     -0.077   2.571     -0.035   1.706     -0.019
binner          ``clk1``  near    4.348     +0.210   2.413     +0.123   1.599     +0.088
==============  ========  ======  ========  =======  ========  =======  ========  =======

The read data is launched from ``clk1``, so its lead adds to the read
setup margin and is taken from the capture hold margin. The project's own
check of the capture hold, with the model's hold of 1.0 ns derated by 0.9
and 0.05 ns of hold uncertainty, leaves at least 0.358 ns at
ss_100C_1v60 (0.545 ns at tt_025C_1v80 and 0.604 ns at ff_n40C_1v95),
against the 0.15 ns it requires.

8. Resets
=========

Each reset is active low, asserted asynchronously and released through a
two-stage synchronizer on its own clock. The core reset also reaches the
APB bridge through a third synchronizer on ``apb_pclk``. In test mode the
synchronizers are bypassed and the reset pins drive the registers
directly. The resets are listed below.

===============  =============  ================  ====================
Reset            Domain         Input budget      Minimum low time
===============  =============  ================  ====================
``rst_n``        ``clk``        2.5 ns            80 ns (func),
                                                  200 ns (shift)
``apb_presetn``  ``apb_pclk``   4.0 ns            80 ns (func),
                                                  200 ns (shift)
===============  =============  ================  ====================

The minimum is 4 cycles of the slower of the two clocks. It covers the two
synchronizer stages of the released domain and the two stages of the
handshake synchronizer in the other domain. Either reset can be asserted
alone. What each does at the ports is given in the interface
specification, section 7.

9. Port budgets
===============

The functional mode budgets are listed below. Each is the external
path's share of the cycle, counted from the mean clock arrival at the
block's registers (section 7). Every minimum delay is 0 ns.

================  ============  =========  ==========  ==========================================
Group             Clock         Input max  Output max  Ports
================  ============  =========  ==========  ==========================================
stream in         ``clk``       4.5 ns                 ``s_axis_tdata``, ``s_axis_tvalid``,
                                                       ``s_axis_tlast``
stream ready      ``clk``                  5.0 ns      ``s_axis_tready``
APB in            ``apb_pclk``  9.0 ns                 ``apb_paddr``, ``apb_psel``,
                                                       ``apb_penable``, ``apb_pwrite``,
                                                       ``apb_pwdata``
APB out           ``apb_pclk``             10.0 ns     ``apb_prdata``, ``apb_pready``,
                                                       ``apb_pslverr``
interrupt         ``clk``                  6.0 ns      ``irq``
core reset, scan  ``clk``       2.5 ns                 ``rst_n``, ``scan_in``
APB reset         ``apb_pclk``  4.0 ns                 ``apb_presetn``
scan out          ``clk``                  2.5 ns      ``scan_out``
================  ============  =========  ==========  ==========================================

Every input is driven by a ``buf_4``, every output is loaded with
0.050 pF, and ``s_axis_tready`` with 0.010 pF because the controller
abuts the notch. Paths between the two clocks inside the block are held
to one period of the capturing clock (12.5 ns into ``clk``, 20 ns into
``apb_pclk``). In scan shift every port has 10 ns in and out of a 50 ns
period.

Of the ports, the ``s_axis_tvalid`` input has the least setup slack in
func at ss_100C_1v60, 0.302 ns on its path to the front clock gate, so the
stream input budget of 4.5 ns leaves little margin. The next are the
``irq`` output with 3.737 ns and the ``s_axis_tlast`` input with 4.411 ns.

10. Timing models
=================

The models were read back against the layout at each corner. The layout
was timed as the sign-off command times it, with the functional SDC, the
corner's parasitics and one corner loaded, and its 72 output setup and
hold slacks equal the sign-off run's to 0.1 ps. Each port's slack was then
computed again from the model's arc, with the same arrival, required time
and load at the port. The ranges of the differences over 115 inputs and
36 outputs, model less layout in ns, are listed below. The eight
``scan_out`` outputs are held constant in the functional mode and are
left out.

============  ==============  ==============  ==============  ==============
Corner        Input setup     Input hold      Output setup    Output hold
============  ==============  ==============  ==============  ==============
ss_100C_1v60  0.216 to 0.343  0.254 to 0.346  0.217 to 0.332  0.249 to 1.147
tt_025C_1v80  0.116 to 0.189  0.141 to 0.190  0.104 to 0.174  0.136 to 0.618
ff_n40C_1v95  0.075 to 0.123  0.093 to 0.124  0.061 to 0.115  0.092 to 0.400
============  ==============  ==============  ==============  ==============

Every difference is positive, so the models are optimistic, for two
reasons. ``write_timing_model`` leaves out the SDC's derates (a model
written without them is identical), and the block is signed off with 5%
on cells and nets and 10% on the macros. Each clock-to-output arc also
holds one table, taken from the longest path, so a model gives output
hold as if the shortest path were as slow as the longest. A top that
times the block by its models must therefore derate their arcs as the
block's sign-off does, and must check output hold with margins of at
least those above or by flat timing with the netlist and parasitics. Note
that at ff_n40C_1v95 the tightest input hold slack on the layout is
0.040 ns (``apb_pwdata[24]``), where the model gives 0.139 ns.

The models also hold setup and hold arcs from ``rst_n`` and
``scan_in[0]`` to ``apb_pclk``. These paths cross into the APB domain
inside the block (the bridge's core reset synchronizer and the first flop
of chain 0), where the block's SDC bounds them by ``set_max_delay`` and
has no hold check, so the top must give them the same exceptions. The
models' insertion delays leave out the clock driver and count the macro
clock pins. They give 3.816 to 4.732 ns for ``clk`` at ss_100C_1v60
(2.122 to 2.619 ns at tt_025C_1v80, 1.396 to 1.734 ns at ff_n40C_1v95),
against 3.887 ns at the earliest macro clock pin and 4.803 ns at the
latest register at ss in the clock report.
The supply pins VPWR and VGND appear in the models as input pins without
arcs.

11. Scan
========

Every flop of the block except the first stages of the reset
synchronizers is a scan flop, clocked on the rising edge. The eight
chains of run r17 are listed below, each from ``scan_in[i]`` to
``scan_out[i]``.

=======  =========  =====================================================
Chain    Flops      Content
=======  =========  =====================================================
0        1,259      80 ``apb_pclk`` flops, the lockup latch
                    ``scan_lockup_0`` (``dlxtn``, open while ``apb_pclk``
                    is low), then 1,179 ``clk`` flops
1 to 6   1,259      ``clk`` flops
7        1,258      ``clk`` flops
=======  =========  =====================================================

The modes are set by two pins, listed below.

=========  ===============  ==============  ===============================
Mode       ``test_mode``    ``scan_en``     Clocks
=========  ===============  ==============  ===============================
func       0                0               ``clk`` 12.5 ns,
                                            ``apb_pclk`` 20 ns
shift      1                1               both 50 ns, in phase
=========  ===============  ==============  ===============================

``test_mode`` opens every clock gate and bypasses the reset
synchronizers. A chain shifts one bit on each rising clock edge, so its
delay in cycles equals its number of flops. A shift simulation of the
run r17 netlist confirms this for all eight chains.

12. Open items
==============

Run r17 passes the sign-off run's timing in both modes at every corner,
with the SRAM read timed on the per-corner views, and leaves electrical
open on the SRAM read data pins alone. No other pin is over the slew
limit at any corner. The items are listed below, and each of them stands
in the sign-off configuration's pending list.

=====================================  ======================================
Item                                   Figure in run r17
=====================================  ======================================
SRAM read data pin slew                416 pins over 0.5 ns at every corner
                                       (worst 1.412 ns at ss_100C_1v60,
                                       0.961 ns at tt_025C_1v80, 0.764 ns
                                       at ff_n40C_1v95), the macro's own
                                       edge
SRAM reads at ss_100C_1v60             wrong values in the circuit
                                       simulation of the macro, with or
                                       without a write on port 0
SRAM address pin slew at ss_100C_1v60  46.8 ps against the kit's 40 ps on
                                       44 of 112 pins (29.0 ps at
                                       tt_025C_1v80, 21.3 ps at
                                       ff_n40C_1v95)
=====================================  ======================================

The 416 pins are the 224 ``dout1`` pins of the seven macros and the D
pins of the 192 capture registers. The read data pins' edge is set by
the macro's sense amplifier and not by the load, and each pin drives one
register fixed at it, with no antenna diode on the net. The wrong reads
at ss are a property of the macro in its circuit simulation, which STA
does not see (runs/s02_sram_read_views.rst), and the kit's netlist with
the whole array gives the same wrong reads
(runs/s04_sram_read_second_method.rst). The address pins are held to
the SDC's 0.5 ns limit by the sign-off run, which they meet.

In run r17, setup in func at ss_100C_1v60 is met by 0.258 ns on a path
in the basis generator, and the SRAM read paths have 0.321 ns. Hold is met by
0.040 ns at ff_n40C_1v95 on the ``apb_pwdata[24]`` input, and the
macros' high pulse by 0.246 ns at ss_100C_1v60. The clock pin slew is
135.2 ps against 150 ps at tt_025C_1v80. The port register skew is
0.423 ns against 0.5 ns in func at ss_100C_1v60, and 0.470 ns against
1.5 ns in shift.

The views add two items of their own, listed below.

=================  =====================================================
Item               State in run r17
=================  =====================================================
timing models      optimistic by up to 0.35 ns on inputs and 1.15 ns on
                   output hold at ss_100C_1v60, since they hold no
                   derate and one clock-to-output table (section 10)
antenna values     none in the abstract (section 4)
=================  =====================================================

13. ECO 1 (release 2.3)
=======================

ECO 1 adds the HELD flag, which sets when a record set goes from FULL to
HELD, and mends the binner, whose reads during a bin's first update after
a clear returned the word from before the clear. It is made on release
2.2's routed database, where every placed
cell, the outline and the pins stay as they are. The new cells of the
register unit and the binner go into filler sites, and their new
flip-flops take their clock from each unit's existing leaf clock buffer. The ECO's own sign-off
configuration holds the ports, pin order, outline, placement and clock
tree to release 2.2's database, with only the new cells excepted.

The abstract ``bmx.lef`` and the pin order ``bmx.pins`` are therefore
those of release 2.2, and the top keeps its floorplan, its pin
connections and its supply straps. The views that change are taken from
the hand-off views of the ECO's database, as listed below.

===========================  ==============================================
File                         Change in release 2.3
===========================  ==============================================
``bmx.gds``                  new cells and their routes
``bmx.v``, ``bmx.pg.v``      netlist with the new cells
``bmx_*.spef``               parasitics of the ECO's routes, per corner
``bmx_*.lib``                timing model per corner
===========================  ==============================================

The constraints are those of release 2.2, and their SDC views are written
from the ECO's database as in section 2.

The new interrupt source is FLAGS bit 5 (HELD), behind IRQ_ENABLE bit 5,
on the same ``irq`` pin. Both bits reset to 0, so software that leaves
IRQ_ENABLE bit 5 at 0 sees ``irq`` as on release 2.2. ID reads
0x424D5802 on release 2.3 and 0x424D5801 on release 2.2, which lets
software tell the two apart. The interface specification, sections 4.3,
5.1 and 5.3, gives the flag and the interrupt.

A binner word read during the first update of its bin after a clear or
a core reset reads zero until that word's own update has been issued,
and the sample's value after, as the interface specification, section
5.6, gives. Release 2.2 could return the word from before the clear.

The new flip-flops are scan flops on the clocks of the register unit and
the binner. Every binner flop lies on one chain, so the ECO moves one
base flop of that chain to a shorter chain, and the eight chains hold
1,259 or 1,260 flops. The ECO writes its own chain file, and test
patterns for release 2.3 must follow that file rather than the chains of
section 11.

The HELD flag was judged on run r17's database in run e01, and the
binner mend in run e02 on a rebuilt release 2.2. Release 2.3 is declared
on run r20, one ``make signoff`` from a clean checkout, whose sign-off of
ECO 1 gave SIGNOFF OPEN with the slew of the 416 read data pins alone
open, as on release 2.2, and whose own checks of ECO 1 all passed. Its
figures against release 2.2's, from the same run:

================================  ==============  ==============
Figure                            Release 2.2     Release 2.3
================================  ==============  ==============
setup slack, ss                   +0.258 ns       +0.258 ns
hold slack, ff                    +0.040 ns       +0.043 ns
SRAM read setup, ss, latest edge  +0.305 ns       +0.307 ns
macros' high pulse slack, ss      +0.219 ns       +0.217 ns
SRAM capture hold, ss / tt / ff   0.358 / 0.545   0.358 / 0.544
                                  / 0.604 ns      / 0.604 ns
register skew, ss                 0.864 ns        0.868 ns
port register skew, ss, func      0.423 ns        0.420 ns
power at tt on the workload       132.0 mW        131.9 mW
================================  ==============  ==============

Every other figure in sections 7 and 9 to 12 is release 2.2's, from run
r17, and section 5's from runs e02 and r20. Power and every figure
through a macro are estimates.
