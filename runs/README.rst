========
bmx runs
========

.. ---------------------------------------------------------------------------
.. README.rst : table of implementation runs
.. ---------------------------------------------------------------------------

Each run that decided something is listed below, with a record of its own.
Timing figures rest on the typical-only SRAM model, so they are estimates.
Up to r04 they are placement estimates at ss_100C_1v60 in ``func`` with
ideal clocks. From r05 on they are the sign-off command's figures on the
extracted layout, worst over both modes and every corner, and the DRC
column counts the kit deck's markers.

=====  =========================  ===========  ========  =========  ==========  ========  =======  ===================
Run    Commit and flow            Stage        WNS (ns)  TNS (ns)   Hold (ns)   Overflow  DRC      Area
=====  =========================  ===========  ========  =========  ==========  ========  =======  ===================
r01    c355969, cell count        synthesis    \-        \-         \-          \-        \-       50,732 cells (two
                                                                                                   lanes), 57,032
                                                                                                   (three)
r02    c355969 to de87217,        detailed     -5.418    -275.2     -0.444      \-        \-       46.0% over the L
       stage scripts by hand      placement
r03    afbff64, ``make place``    detailed     -0.754    -13.9      -0.436      \-        \-       65,152 cells,
                                  placement                                                        50.1% placed
r04    1f377f1, ``make place``    detailed     -0.494    -1.10      -0.413      \-        \-       65,228 cells,
                                  placement                                                        50.2% placed
r05    a993fd3 netlist, flow      GDS and      -1.173    -8.86      -2.584      0         45,854   65,221 synthesized
       of 40ea222                 sign-off                                                         cells, 785,840 um2
                                                                                                   of cells
r06    784e27f netlist, flow      GDS and      -0.436    -0.97      met         0         0        66,501 synthesized
       of dc060d1                 sign-off                                                         cells, 51.95% of
                                                                                                   the L with taps
r07    784e27f netlist with       clock tree   -0.068    -0.56      +0.047      \-        \-       66,533 synthesized
       split nets, scripts of     repair                                                           cells
       a8d2269 by hand
r08    clean clone of 49a0bb9     GDS and      +0.040    0          -0.080      0         0        67,131 synthesized
       (ECO script of c01dcbc),   sign-off                           (shift)                       cells, 53.08% of
       ``make signoff``                                                                            the L with taps
r09    clean clone of b8ae6ec,    GDS and      +0.022    0          +0.011      0         0        67,455 synthesized
       ``make signoff``; ECO      sign-off                                                         cells, 52.98% of
       left out (07f8e5b)         without ECO                                                      the L with taps
r10    clean clone of ed5c687     GDS and      +0.156    0          +0.017      0         0        67,455 synthesized
       (ECO stage on 4d0834d),    sign-off                                                         cells, 53.15% of
       ``make signoff``                                                                            the L with taps
r11    clean clone of c49e509,    GDS and      +0.015    0          +0.015      0         0        67,455 synthesized
       ``make signoff`` in steps  sign-off                                                         cells, 53.22% of
       to c7fc119 (touch stage)   (PASS)                                                           the L with taps
r12    clean clone of 2c8ee34,    GDS and      +0.015    0          +0.015      0         0        67,455 synthesized
       one ``make signoff``       sign-off                                                         cells, 53.22% of
                                  (PASS)                                                           the L with taps
r13    clean clone of ff6b360,    GDS and      +0.087    0          +0.043      0         0        67,455 synthesized
       ``make signoff`` in steps  sign-off                                                         cells, 53.11% of
       to d3eafbb, touch stage    (OPEN)                                                           the L with taps
       stopped
r14    clean clone of 83daf56,    GDS and      +0.087    0          +0.043      0         0        67,455 synthesized
       one ``make signoff`` to    sign-off                                                         cells, 53.11% of
       the sign-off run, own      (OPEN)                                                           the L with taps
       checks by hand
r15    clones of main with the    global       -0.304    -5.08      +0.029      0         \-       67,455 synthesized
       release 2.1 flow changes,  routing                                                          cells (r14's
       stages in steps on r14's   estimates                                                        netlist)
       netlist
r16    clean clone of aef53b5,    GDS and      +0.073    0          +0.046      0         0        67,455 synthesized
       one ``make signoff``       sign-off                                                         cells, 53.13% of
                                  (OPEN)                                                           the L with taps
r17    clean clone of 32933a8,    GDS and      +0.258    0          +0.040      0         0        67,455 synthesized
       one ``make signoff``       sign-off                                                         cells, 53.14% of
                                  (OPEN)                                                           the L with taps
e01    ECO 1 of 452727a on        ECO and      +0.258    0          +0.047      0         0        29 cells added, none
       r17's database, stage and  sign-off                                                         moved or removed,
       sign-off by hand                                                                            53.14% with taps
e02    clone of 727c18e,          GDS and      +0.258    0          +0.040      0         0        67,455 synthesized
       ``make gds``; sign-off     sign-off                                                         cells, 53.14% of
       and ECO trials to          (OPEN); ECO  +0.258    0          +0.043      0         0        the L with taps; ECO
       348b3a6 by hand            stage                                                            47 cells added
r19    clean clone of fb2acac,    GDS and      +0.258    0          +0.040      0         0        67,455 synthesized
       moved to 348b3a6 and       sign-off                                                         cells, 53.14% of
       22ded75 in the base's      (OPEN); ECO  +0.242    \-         +0.049      0         0        the L with taps; ECO
       stages, ``make signoff``,  stage (its                                                       equal to e02's trial
       stopped                    extraction)                                                      12
r20    clean clone of 9dccd16,    GDS and      +0.258    0          +0.040      0         0        67,455 synthesized
       one ``make signoff`` with  sign-off                                                         cells, 53.14% of
       the release bars beside    (OPEN); ECO  +0.258    0          +0.043      0         0        the L with taps; ECO
       it                         sign-off                                                         47 cells added
                                  (OPEN)
r21    checkout at e0de6c6,       GDS and      +0.258    0          +0.040      0         0        67,455 synthesized
       scripts to c914a38,        sign-off                                                         cells, 47 antenna
       ``make gds`` and ``make    (OPEN); ECO                                                      diodes and 2
       signoff``, stopped         stage                                                            buffers, 53.14% of
                                  failed                                                           the L with taps
r22    main at 7852ba5 and        own checks   +0.258    0          +0.040      0         0        r21's base; ECO 46
       3fd3727 on r21's base,     and                                                              cells and 1 diode
       make targets one by one    sign-off                                                         added
                                  (OPEN); ECO  +0.258    0          +0.042      0         0
                                  stage and
                                  sign-off
                                  (OPEN)
=====  =========================  ===========  ========  =========  ==========  ========  =======  ===================

Run r07 tried the fixes of each failing sign-off class on the r06 databases and on a
netlist of its own, and was stopped after the clock tree repair to leave
the machine to run r08. Its figures are the flow's placement estimates.
Its records are r07_rtl_names.rst, r07_lane_placement.rst,
r07_slew_estimates.rst, r07_clock_tree.rst and r07_sram_pins.rst, and
s01_sram_read_access.rst holds the SRAM read access simulation. Run r08 is
the run of release 1.0 (r08_signoff.rst), and r08_audit.rst holds its
layout audit. Run r09 built the flow with the fixes of r08's misses from a clean clone,
and its ECO stage did not route clean, so its detailed-routing database
was filled, streamed and signed off by hand (r09_signoff.rst). Its class
records are r09_slew.rst, r09_shift_hold.rst and r09_read_data_load.rst.
Run r10 placed at a lower density (r10_placement_density.rst) and ran the
ECO stage, which now routes the whole design again, as part of ``make
signoff`` (r10_signoff.rst).
Run r11 buffered the nets that the router detours, in the ECO stage and
in a new touch stage on its routed database, and gave SIGNOFF PASS; it was
built in one clean clone in steps, as the fixes were pulled into it
(r11_signoff.rst). Run r12 is one uninterrupted ``make signoff`` from a
clean checkout, which gave r11's figures to the last digit and SIGNOFF
PASS, and release 1.1 is declared on it (r12_signoff.rst). Run s02
simulated the SRAM read again for the per-corner views of the macro, with
port 0 writing on every edge and four loads on ``dout1``, and found reads
at ss that resolve to the wrong value (s02_sram_read_views.rst). Run r13
built the 3.7 ns high phase of the core clock on those views, in steps
after two stops on the read data nets, and release 2.0 was first declared
on it (r13_signoff.rst). Run s03 counted how the bench's runs use the macros'
two ports, against the failing cases of the decks (s03_sram_ports.rst).
Run r14 is one ``make signoff`` from a clean checkout, without a stop
through the sign-off run, which gave r13's figures to the last digit; its
own checks ran by hand after its own-check step ran the touch stage again
(r14_signoff.rst). Release 2.0 is declared on it. Run s04 traced the
sense amplifier's inputs and repeated the failing plans of s02 on the
kit's netlist with the whole array, which reads right or wrong exactly as
the reduced decks (s04_sram_read_second_method.rst). Run r15 tried the
flow changes of release 2.1 at the stages they change, up to detailed
routing, and the touch stage's changes on r14's ECO database
(r15_trial.rst). Run r16 is one ``make signoff`` from a clean checkout
with those changes, without a stop through the sign-off run and the own
checks, and release 2.1 is declared on it (r16_signoff.rst). Run r17 is
one ``make signoff`` from a clean checkout with the macro clock pins one
tree stage earlier and a touch stage that routes without restarts, and
release 2.2 is declared on it (r17_signoff.rst). Run e01 judged ECO 1,
which makes release 2.3, on r17's routed database, in trials of the ECO
stage and its own sign-off run (e01_eco1_trial.rst). Run e02 rebuilt
release 2.2 on a new machine with r17's figures, signed it off with the
IR analysis fed at the strap ends and the new slew check, and tried ECO 1
with the binner mend in twelve trials of its stage, the last two signed
off with SIGNOFF OPEN and their own checks, where trial 12 left no pin
over the slew limit off the read data nets (e02_eco1_trial.rst). Run
r19, the release run of release 2.3, rebuilt release 2.2 equal to e02's,
signed it off again and laid ECO 1 out equal to trial 12, and was
stopped before ECO 1's sign-off run ended (r19_signoff.rst). Run r20 is
one ``make signoff`` from a clean checkout, without a stop, that rebuilt
release 2.2 equal to e02's, laid ECO 1 out as trial 12 and signed off
and checked both, with the release bars of both beside it; release 2.3
is declared on it (r20_signoff.rst). Run r21 rebuilt release 2.2 with
the antenna stage and signed it off; ECO 1's stage failed on it
(r21_antenna.rst). Run r22 laid ECO 1 out on r21's base after mending
that failure and a clock-pin slew miss of the ECO, and signed off and
checked both mended layouts (r22_antenna_eco1.rst).

The file signoff.csv holds the main figures that the sign-off command's
record check compares later runs with, written by ``signoff run
--record``. Its rows of bmx and bmx_eco1 were written by the two sign-off
runs of run r22, on the mended layouts.
