==========================================================
r17: release 2.2 in one make signoff from a clean checkout
==========================================================

.. ---------------------------------------------------------------------------
.. r17_signoff.rst : run r17 of bmx, release 2.2 from a clean checkout
.. ---------------------------------------------------------------------------

1. Run
======

``make signoff`` ran in a fresh clone (``/work/r17``) of commit 32933a8
with an empty build folder, at six threads a stage, twelve for detailed
routing and the ECO and touch stages, and twelve jobs for the sign-off
run. It started at 15:38 and ran without a stop through every stage, the
whole sign-off run and the own checks, which ended at 20:13 (4 h 35 min).
No stage was run twice and nothing was done by hand in the clone. The
commit changes the flow of release 2.1 in two places: the macro clock
pins tap the tree one level higher (section 2), and the touch stage
clears the wires over pins reached on met1 alone before its first route
(section 3). Its RTL, constraints and limits are those of release 2.1.
Each stage's time, up to its database, is listed below against r16.

=========================  ==========  ==========  =================================
Stage                      r16 (s)     r17 (s)     Note on r17
=========================  ==========  ==========  =================================
cells, views, synthesis    167         179
floorplan to scan          30          35
global placement           1,688       1,664       database equal to r16's
stitch, repair, detail     168         153         databases equal to r16's
clock tree                 769         666         new macro clock taps
clock tree repair          99          98          241 hold buffers
global routing             920         833         overflow 0
detailed routing           3,159       2,955       two antenna passes, 0 markers
ECO                        3,316       4,177       one round, the whole design
                                                   routed again, two antenna
                                                   passes, 0 markers
touch                      2,306       1,102       no restart, 0 markers
final and stream           93          72
sign-off run               2,773       2,682       ``signoff run signoff/bmx.toml
                                                   -j 12 --out build/signoff/full``
own checks                 1,909       1,868       ``make own_checks``, called by
                                                   the same command
=========================  ==========  ==========  =================================

Up to detailed placement the databases equal r16's byte for byte. The
clock tree and its repair equal byte for byte those of a trial built from
r16's placement before the run, on which the change was judged at clock
tree repair and global routing, before any detailed route (section 2).
The touch stage's change was tried on r16's ECO database before the run,
at eight threads, where it routed clean with no restart in 34.5 minutes
(section 3).

2. Macro clock lead
===================

Each macro's two clock pins now take their clock from the input net of
the group buffer above the leaf buffer of their capture registers, one
level higher than in r16. A near pin's ``clkbuf_8`` and a far pin's
``clkbuf_16`` driver stand at the group buffer, so the tap net carries no
long wire, and a far pin's ``clkbuf_8`` stays halfway along the route
around the macro. With the near pins' buffers at the pins, a first trial
left four tap nets at 0.33 to 0.38 ns at ss on placement estimates, and
with the buffers at the group buffer two nets stayed over the tree's
0.33 ns target (0.332 and 0.348 ns, feeding three and four far-pin drivers).
The plan derives the lead (section 10.5). The figures after clock tree
repair, on placement estimates, were read by copies of the capture hold
check and the SRAM read report that estimate the parasitics instead of
reading them, on r16's database and on the new one, and are listed below.

==========================================  ==============  ==============
Figure at clock tree repair, estimates      r16             r17
==========================================  ==============  ==============
read setup, ss, latest falling edge (ns)    +0.068          +0.368
read setup per macro, ss (ns)               +0.068 to       +0.368 to
                                            +0.493          +0.837
capture hold margin, ss / tt / ff (ns)      0.689 / 0.726   0.344 / 0.528
                                            / 0.720         / 0.582
macro input hold, ff (ns)                   +0.052          +0.116
                                            (``csb0``)      (``csb0``)
high pulse slack, ss, earliest edge (ns)    +0.245          +0.261
worst setup, hold (ns)                      +0.060, +0.044  +0.060, +0.044
global route wire length (um)               4,670,154       4,674,632
global route overflow                       0               0
==========================================  ==============  ==============

The run's clock report gives each pin's lead over the mean of its
capture registers on the sign-off run's parasitics, listed below for
``clk1``, the read port, at each corner in ``func``. In r16 the ``clk1``
leads at ss were -0.280 to +0.067 ns and the ``clk0`` leads -0.599 to
-0.313 ns.

===================  ========  =====================  =====================  =====================
Macro                ``clk1``  lead, ss (ns)          lead, tt (ns)          lead, ff (ns)
===================  ========  =====================  =====================  =====================
lane 0, part 0       near      +0.363                 +0.213                 +0.148
lane 0, part 1       near      +0.257                 +0.148                 +0.105
lane 0, part 2       far       +0.045                 +0.025                 +0.021
lane 1, part 0       near      +0.270                 +0.157                 +0.110
lane 1, part 1       far       -0.046                 -0.023                 -0.009
lane 1, part 2       far       +0.061                 +0.038                 +0.031
binner               near      +0.210                 +0.123                 +0.088
===================  ========  =====================  =====================  =====================

The four near pins lead by 0.21 to 0.36 ns at ss, as one stage gives,
and the three far ``clk1`` pins, which keep their driver, arrive within
0.06 ns of their registers. Every ``clk0`` pin is a far pin and now
arrives 0.07 to 0.18 ns after its registers at ss (r16: 0.31 to 0.60
ns). Lane 0, part 0 overshoots the stage by about 0.06 ns, since its
registers' subtree arrives later than in r16 (section 6). The near
pins' leads differ with the wire from the group buffer to the pin (54 to
271 um) and with their registers' spread, which the report does not
separate. Lane 1, part 1, the worst read, falls short of a lead: its
``clk1`` lies 325 um from the group buffer, past the 300 um at which a
pin takes a driver, so it keeps two stages below the tap, as its
registers do.

3. Touch stage
==============

In r13, r14 and r16 the touch stage's first route stopped with
``DRT-1231`` on ``RESET_B`` of an ``sdfrbp_1`` in the MX orientation
(``u_binner.bin_valid[37]_reg`` in all three, ``u_sched.packet_op[3]_reg``
after r16's first restart). On r16's ECO database that pin's one access
point is a met1 via (the other pins of the cell are reached on li1),
with met2 wires of two other nets 0.24 um to either side. Neither the
pin's net nor any net over its cell was among the nets that the touch
routed again, and the nearest of those ran 130 um away, so which pins
can stop the route is not known before it. The router's cause was not
found further. The stage now takes off, before its first route, the
wires over every pin whose one access point lies on met1 in the cells
that stopped it (``TOUCH_ACCESS_CELLS``, ``RESET_B`` of ``sdfrbp_1`` in
MX), as a restart did for the one pin that stopped it, and routes those
nets again with its own. The restart after ``DRT-1231`` stays as a
fallback.

In r17 the ECO round left one data net over the limit at ss and one
within 2% of it. The touch put one buffer on each, took the wires off
427 such pins (3,899 nets), and routed clean in the first session with
no restart after seven iterations (5,278, 1,109, 789, 63, 1, 1 and 0
markers), with no antenna violation. The slew misses at ss went from
418 to 416, the read data pins alone. The stage times are listed below
against r16.

==========================  ===================  ===================
Figure                      r16                  r17
==========================  ===================  ===================
ECO stage (s)               3,316, one antenna   4,177, two antenna
                            pass                 passes
touch stage (s)             2,306                1,102
touch restarts              2                    0
nets routed again by the    18, then 43, then    3,903
touch                       73
slew misses at ss, ECO      420 -> 416           418 -> 416
output -> touch output
setup, hold after the       +0.073, +0.048       +0.258, +0.046
touch (ns)
==========================  ===================  ===================

4. Clock report by group
========================

The clock report of ``make signoff`` now gives insertion and skew at
every corner and in both modes for each group: the registers under each
unit's clock gate, the ungated and APB registers, the capture registers
of each macro, each macro clock pin with its lead, and the port
registers. A cause line names the earliest and latest register and the
clock cells from the port to each. The groups of ``clk`` at ss in
``func`` are listed below for r17.

===========================  =========  =============================  ========
Group                        Registers  min / mean / max (ns)          Skew (ns)
===========================  =========  =============================  ========
lane 0 gate                  1,039      4.191 / 4.408 / 4.594          0.403
lane 1 gate                  989        3.939 / 4.108 / 4.221          0.281
binner gate                  450        4.556 / 4.613 / 4.705          0.149
front gate (basis)           4,847      4.143 / 4.260 / 4.448          0.305
register file gate           1,489      4.629 / 4.727 / 4.803          0.174
solver gate                  1,174      4.077 / 4.151 / 4.269          0.192
ungated ``clk``              4          4.326 / 4.328 / 4.330          0.004
port inputs                  148        4.149 / 4.188 / 4.360          0.210
port outputs                 10         3.943 / 4.347 / 4.755          0.812
===========================  =========  =============================  ========

The register skew of ``clk`` is 0.864 ns at ss (r16: 0.800), 0.462 ns at
tt and 0.308 ns at ff. It lies between the gated subtrees: the paths
part below ``clkbuf_0_clk`` at 0.995 ns, and the earliest register
(``g_lane[1].u_lane.history_data[1][30]_reg``, 3.939 ns) is reached
through ``clock_span_buffer_1`` and lane 1's gate, whose output is at
2.507 ns, while the latest (``u_regs.cfg_shift[19]_reg``, 4.803 ns) is
reached through four balancing buffers, a ``clkbuf_4`` leaf buffer ahead
of the register file's gate, whose output is at 3.332 ns, and
``clock_span_buffer_5``. Of the skew, 0.825 ns already stands at the two
gate outputs, and tt and ff show the same pair. The balancing chain of
the register file's gate and the span buffer ahead of lane 1's gate set
it, and the tree builder chose both. No target is set on the skew, and
it was not changed in this run. The designed lead of the macro pins is
read apart from it in the report's macro rows.

5. Sign-off
===========

The sign-off run gave SIGNOFF OPEN with 29 checks passed; frozen,
rebuilt, levels and faults were not applicable. Electrical is open on
its six slew items, one for each mode and corner, which signoff/pending
lists: 416 pins over the SDC's 0.5 ns at every corner, which are the 224
``dout1`` pins of the seven macros and the 192 capture register inputs
on those nets. No other pin is over at any corner. The record check
passed 17 of 17 against r11's figures. The main figures are listed below
against r16.

================================  ======================  ======================
Figure                            r16                     r17
================================  ======================  ======================
verdict                           OPEN, 29 passed,        OPEN, 29 passed,
                                  electrical open         electrical open
setup, worst (ns)                 +0.073 (func, ss, SRAM  +0.258 (func, ss,
                                  read of lane 1, part    ``u_basis`` product to
                                  1)                      chain register)
setup, SRAM read of lane 1,       +0.073                  +0.321 (window pass,   
part 1, ss (ns)                                           section 6)
hold, worst (ns)                  +0.046 (``apb_pwdata``  +0.040 (``apb_pwdata``
                                  input at ff, both       input at ff, both
                                  modes)                  modes)
macros' high pulse slack, ss /    +0.220 / +0.372 /       +0.246 / +0.384 /
tt / ff (ns)                      +0.448                  +0.454
slew pins over, ss / tt / ff      416 / 416 / 416         416 / 416 / 416
worst slew, ss / tt / ff (ns)     1.385 / 0.959 / 0.764   1.412 / 0.961 / 0.764
clock-pin slew, tt (ps)           129.2                   135.2
register skew, ``clk``, ss (ns)   0.800                   0.864
port register skew, ss, func /    0.377 / 0.429           0.423 / 0.470
shift (ns)
mean register arrival, ``clk``,   4.223                   4.333
ss (ns)
power, tt (mW)                    131.9 (68.3 macros)     132.0 (68.3 macros)
IR drop (mV)                      0.881 VPWR, 0.902 VGND  0.881 VPWR, 0.902 VGND
cell area (um2)                   848,765                 848,909
placed cells                      85,609                  85,598
wire length (mm)                  3,424                   3,427
vias                              640,842                 640,826
DRC, LVS, antenna, routing        clean                   clean
record                            17 of 17                17 of 17, against r11's
                                                          figures
================================  ======================  ======================

The worst setup path is no longer an SRAM read. It runs inside the basis
generator, whose registers were behind the read paths in r16, and the
read of lane 1, part 1 now has +0.321 ns on the window pass of the SRAM
read report, which gives sign-off's figures. DRC took 2,679 s, the longest check.

6. SRAM read, macro inputs and capture hold
===========================================

``make sram_read_report`` ran in the own checks with the sign-off run's
parasitics and the per-corner views. The read setup slack at ss with the
falling edge held at the latest end of its window, which is the pass
that is worst for the read, is listed below for each macro against r16,
with the own capture hold margin at ss beside it.

===================  ==========  ==========  ==========  ==========
Macro                read, r16   read, r17   hold, r16   hold, r17
                     (ns)        (ns)        (ns)        (ns)
===================  ==========  ==========  ==========  ==========
lane 0, part 0       +0.430      +0.824      0.699       0.358
lane 0, part 1       +0.477      +0.772      0.712       0.494
lane 0, part 2       +0.206      +0.506      0.986       0.718
lane 1, part 0       +0.282      +0.645      0.720       0.476
lane 1, part 1       +0.060      +0.305      1.028       0.818
lane 1, part 2       +0.246      +0.567      0.996       0.730
binner               +0.439      +0.626      0.694       0.551
===================  ==========  ==========  ==========  ==========

Every read gains 0.19 to 0.39 ns and every capture hold margin gives up
0.14 to 0.34 ns. The worst read, lane 1, part 1, gains 0.245 ns, since
its ``clk1`` is a far pin with a driver and now arrives level with its
registers rather than one stage after them. The window pass gives +0.321
ns on the same macro, 0.016 ns more from the shared path's credit, and
the pass from the earliest falling edge +0.705 ns. At tt the read has
3.647 ns of slack and at ff 5.072 ns.

The capture registers' own clock also moved. Each tap net now loads one
or two ``clkbuf_16`` drivers and a ``clkbuf_8`` besides its group
buffers, so the subtrees below it arrive later, and the mean register
arrival at ss rose from 4.223 to 4.333 ns. Lane 0, part 0 therefore has
the least capture hold margin (0.358 ns at ss), with its near ``clk1``
0.197 ns earlier and its latest capture register 0.142 ns later than in
r16. STA's capture hold on the rising-edge arc is +0.759, +0.758 and
+0.771 ns at ss, tt and ff (r16: +1.125, +0.966, +0.912).

On the macros' input pins, the least setup slack at ss is +6.068 ns
(``csb1`` of lane 1, part 2; r16 +6.608), and the least hold slack at ff
is +0.199 ns (``csb0`` of lane 0, part 2; r16 +0.077 on ``din0[31]``),
against the kit's typical hold of -0.056 ns. The targets of the change
are listed below, each on the pass that is worst for it.

=========================================  =============  =============  ======
Target                                     r16            r17            Met
=========================================  =============  =============  ======
SRAM read setup at ss, latest falling      +0.060 ns      +0.305 ns      yes
edge, at least +0.25 ns
own capture hold margin, ss / tt / ff, at  0.694 / 0.734  0.358 / 0.545  yes
least 0.30 ns                              / 0.732 ns     / 0.604 ns
STA hold at every corner, both modes       +0.046 ns      +0.040 ns      yes
macro input hold at ff, no worse than      +0.077 ns      +0.199 ns      yes
+0.077 ns
clock tree pins over 0.5 ns, every corner  0 (worst       0 (worst       yes
                                           0.373 ns)      0.348 ns)
high pulse slack at ss, earliest falling   +0.191 ns      +0.219 ns      yes
edge, no worse than +0.191 ns
=========================================  =============  =============  ======

The capture hold check ran at every corner in ``make signoff`` and
passed against its 0.15 ns limit.

7. Own checks
=============

``make own_checks`` ran as the last step of the same command, with no
stage run again, and every check passed. The checks are listed below.

====================  =========================================================
Check                 Result
====================  =========================================================
layout audit          PASS: 404,798 instances, none off the approved list;
                      280 hold buffers, 0.165% of the cell area; 53.14% of
                      the L with taps
scan shift            PASS: 8 chains of 1,258 and 1,259 flops, each delay
                      equal to its flop count
four-state            PASS: 2,144 output samples known after reset
hand-off views        written at each corner in a session of its own and
                      read back against the layout with 0 failures; output
                      slacks equal to the sign-off run's
SRAM capture hold     PASS at every corner: worst margin 0.358 ns at ss,
                      0.545 ns at tt, 0.604 ns at ff, against 0.15 ns
SRAM read report      three passes and the input pins, no error (section 6)
SRAM read data nets   192 nets, no diode, loads 2.58 to 4.99 fF, pin slew
                      1.085 to 1.412 ns at ss, no load outside the views'
                      index
clock report          per clock and per group at every corner and in both
                      modes (section 4)
====================  =========================================================

The worst clock tree pin on the sign-off run's parasitics, read by the
same short OpenSTA script as for r16 over 1,087 clock nets and 12,813
pins, is 0.348 ns at ss (the input of ``sram_clock_driver_10`` on lane
1's tap net), 0.226 ns at tt and 0.164 ns at ff, with no pin over 0.5
ns (r16: 0.373, 0.226, 0.161). The SRAM address pins reach 46.8 ps at ss
with 44 of 112 pins over the kit's 40 ps, 29.0 ps at tt and 21.3 ps at
ff (scripts/sram_pin_slew.tcl on r17's sign-off parasitics, run by hand
after the command; r16: 46.0 ps, 42 pins). The layout picture
(runs/layout.png) was drawn from r17's routed database by ``make
picture``, run by hand in the same clone after the command.

8. Release run
==============

``signoff run signoff/bmx.toml --release -j 3 --out
build/signoff/release`` ran on the same database beside the sign-off run
and the own checks, at a lowered priority, from 19:11 to 20:26. It gave
SIGNOFF FAIL with 29 checks passed and electrical failed, since the
release bars take no open item, as in r16. Release 2.2 is declared on
r17 as not signed off.

9. Open items
=============

The rows of signoff/pending carry r17's figures. The six electrical slew
items hold only the SRAM read data nets: 416 pins at every corner, whose
edge is the macro's own, after the three attempts of r16's record. The
decks behind the views read wrong values at ss (``sram_read_sense``), the
SRAM address pin slew stays over the kit's 40 ps at ss
(``sram_pin_slew``), and the two surviving mutants are equivalent at the
ports. Every target of the macro clock lead was met (section 6).

Three weaknesses stay. The lead lowered the least capture hold margin
to 0.358 ns at ss, on an arc that rests on the reduced-array decks, and
the far ``clk1`` pins of three macros gain no lead. The register skew
rose to 0.864 ns at ss and the port register skew to 0.423 ns against
0.5 ns in ``func``, because the tap nets now carry the macros' drivers
and the subtrees below them arrive later. For the same reason the APB
clock's mean arrival now lies 0.173 ns ahead of the core clock's at ss
on the sign-off parasitics (r16: 0.085 ns), while the clock tree step
matches the two within 0.1 ns on placement estimates; scan shift hold is
met at every corner. The touch stage now routes
some 3,900 nets again in every run to keep its route from stopping, and
the router's cause for losing those access points was not found. The
SRAM views rest on the reduced-array decks and the kit's typical
figures, so every figure through a macro is an estimate.
