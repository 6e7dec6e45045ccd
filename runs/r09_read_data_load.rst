=============================================
r09: SRAM read data pin load
=============================================

.. ---------------------------------------------------------------------------
.. r09_read_data_load.rst : capacitance of two macro read data pins
.. ---------------------------------------------------------------------------

1. Miss in r08
==============

Sign-off of r08 found two macro output pins over the macro's 27.56 fF at
ss, both in lane 1.

::

  g_lane[1].u_lane.u_tile.g_part[0].u_sram.u_macro/dout1[5]   27.559999   44.258888  -16.698889 (VIOLATED)
  g_lane[1].u_lane.u_tile.g_part[1].u_sram.u_macro/dout1[4]   27.559999   39.558609  -11.998611 (VIOLATED)

2. Cause
========

The pins are on the macro's top edge, and their loads (a capture register
and a repeater, each with an antenna diode) stand 10 to 20 um above it. The
extracted net of ``dout1[5]`` holds 41.6 fF, of which 11.1 fF is coupling
to one neighbouring net and 3.4 and 2.5 fF to two others, so the route
runs alongside other wires for a long way before it reaches a load that
is close by. The ECO stage's repair_design reported these as capacitance
misses on the extracted parasitics, but it buffers on its own estimate of
the wire, which shows a short net under the limit, so it made no change.

3. Fix
======

The ECO stage now reads the capacitance misses at ss on its extraction,
and each macro output among them gets a ``buf_4`` outside the macro's
nearest edge beside the pin (``ECO_PIN_BUFFER``, 3 um from the edge), which
leaves the pin a short stub. On the r08 routed database the stage placed
the two buffers at (1387.3, 501.1) and (1920.1, 501.1) um.

4. Result
=========

Run r09 was signed off without its ECO stage (r09_signoff.rst), so the fix
was not in that layout. There the read data pin ``dout1[20]`` of lane 1,
tile part 0, reached 35.96 fF at ss against 27.56 fF, and the row stays
open. The stage's first round in r09 had found and buffered that pin.
