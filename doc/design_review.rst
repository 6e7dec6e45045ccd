=======================
bmx design review table
=======================

.. ---------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and their coverage
.. ---------------------------------------------------------------------------

1. Findings
===========

The plan was reviewed against the statement of work in two passes, by
working concrete cases through the plan by reading and arithmetic. The
second pass added cases R11 to R15. A review of the shorter high phase of
the core clock (plan, section 11.2) added R16 to R20, and the decks that
build the macro's timing views added R21. A review of release 2.0 added
R22 to R27, and a review of the macro clock lead and the touch stage of
release 2.2 added R28 to R30. A review of ECO 1, which makes release
2.3, added R31 to R34, and a review of release 2.3 added R35 to R38. An
antenna measurement of release 2.3's GDS added R39. Each finding that held is listed below with its
fix and the test or run that covers it. Severity is serious where a
record's results or the stream would be wrong or stop. The bench runs
and cases named in R1 to R30 pass. The layout rows (R4 to R6, R13, R15
to R20 and R28 to R30) were read from run r17, as section 2 gives. Rows
R31 to R38 name the checks of release 2.3's release run r20, one ``make
signoff`` from a clean checkout, that cover them; each named check
passed there (runs/r20_signoff.rst), and run e02 had made the same checks
on a rebuilt release 2.2 and a trial of its ECO (runs/e02_eco1_trial.rst).

=====  ==========================================  ========  ==============================================  ==========================================
Row    Failing case                                Severity  Fix                                             Covered by
=====  ==========================================  ========  ==============================================  ==========================================
R1     With a three-cycle loop, the solver's       serious   Loop fixed at four cycles. The solver writes    bench run ``workload`` (K = 16, solver on
       write at its slot plus three meets an                 at its slot plus four, the write edge that      one set while the other accumulates),
       update's write on port 0 at K = 16.                   no update uses, and joins the forwarding.       exact against the model
R2     At K = 4 the front end overwrites terms     serious   Valid bit on every front-end stage and a        bench runs ``pacing_k2`` and ``pacing_k4`` (solver
       when the solver starts and N grows from               stall while the next bank is full.              start and APB reads in mid-record, every
       5 to 7.                                                                                               sum checked)
R3     At K = 2 with the solver busy, a word       serious   Forwarding over the four writes in flight,      ``pacing_k2``, and the model's return-distance
       returns two cycles after its last read.               youngest first.                                 check (3 cycles at two lanes, 2 at three)
R4     The falling-edge capture has no slow-       serious   Data captured on the rising edge one cycle      bench (kit SRAM model drives X 1 ns after
       corner budget for a 7.8 ns access.                    after the read edge (see R11).                  the edge), placed timing of the capture
R5     No approved cell meets the SRAM pins'       serious   Inverter pair behind a buffer at each address   electrical check of the sign-off run,
       40 ps slew limit at ss.                               pin (mask pins tied high), run-time Liberty     listed macro pins, scripts/sram_pin_slew.tcl,
                                                             without the limit, SDC bound, pins listed as    listed miss
                                                             macro pins.
R6     Macro write edges had no routing channel.   serious   Every write edge faces a channel of 100 um or   floorplan check in CI, global-route
                                                             more.                                           overflow of the placed run
R7     Rounding leaves a small positive pivot in   serious   Pivot limit relative to the normalized          bench case ``singular`` (one sample,
       an exactly singular matrix.                           diagonal, and records shorter than K flagged.   duplicate terms, record shorter than K)
R8     A binner clear misses updates in flight.    serious   Clear stops binner issue at a sample boundary   bench run ``bin_clear``
                                                             and drains the loop first.
R9     Binner sums wrap after three full-scale     serious   Saturating sums and a sticky overflow flag on   bench case ``binner``
       records.                                              ``irq``.
R10    A path phase near 180 degrees splits a      serious   Reference phase subtracted before the wrap.     bench case ``binner``, against the model
       bin's phase sum across the wrap.
R11    Data captured at the falling edge after     serious   Capture moved to the rising edge after the      every bench run (kit SRAM model). The
       the next read edge is already invalid,                read edge. The slow-corner access time above    slow-corner access is timed on the
       since the macro drives X 1 ns after that              about 5.9 ns needs a shorter high phase of      per-corner views (R16, run r13).
       edge.                                                 the clock (R16).
R12    A singular record never frees its set, so   serious   Every end of a solve, singular or skipped,      bench case ``singular`` (four singular
       the stream stops after two of them.                   returns the set to FREE.                        records in a row, then good ones)
R13    A reset of one domain changes the held      serious   Address, data, write flag, read data and        bench runs ``reset_core`` and ``reset_apb`` (swept over each
       APB address and data while the other                  error flag held in registers without reset,     cycle of a transfer), crossings check of
       domain still reads them.                              loaded only for a new access.                   the sign-off run
R14    The pivot limit falls below one LSB for     serious   Each term is normalized by its own power of     bench case ``singular`` (K = 2, orders 1
       high-order terms under one block exponent.            two before the factorization.                   and 6, constant stimulus), model test
R15    Scan chains that mix clock edges lose       none      Does not arise: after R11 every flop is         scan shift simulation, chain delay equal
       bits.                                                 clocked on the rising edge.                     to flop count
R16    With a 3.5 ns high phase the read still     serious   Each ``dout1`` pin drives its capture register  STA read setup per macro at ss on the per-
       needs 12.31 to 12.54 ns at ss with the                alone, placed at the pin. The budget is redone  corner views (run r13)
       register on the pin (3.5 + 6.9 + 0.69 of              with the register's setup at the simulated
       derate + 0.35 uncertainty + 0.87 to 1.10              edge, and the high phase is set from it (plan,
       ns of setup at a 1.2 to 2.0 ns edge), and             section 11.2).
       12.56 to 12.77 ns behind a repeater.
R17    The simulated ``dout1`` edge exceeds the    serious   One load per pin, and the views take the edge   electrical check of the sign-off run on
       SDC's 0.5 ns slew limit at ss and tt on               at that load from the decks, so that no view    the per-corner views (run r13)
       the 192 read data pins in use.                        understates it.
R18    STA checks the hold of a falling-edge arc   serious   A rising-edge arc from ``clk1`` to ``dout1``    STA hold at ss, tt and ff against the
       against the rising edge before the launch,            for the falling output, with the lesser of the  capture hold check on the same layout (run
       so a 1 ns minimum reads as about 3.9 ns of            kit model's 1 ns and the simulated fall as its  r13)
       margin at ss, and a capture clock 3 ns                delay. The capture hold check stays in ``make
       late would pass.                                      signoff``.
R19    The clock credit can run the wrong way:     minor     The budget takes the clock arrival per macro    read setup slack per macro at ss (run r13)
       registers at 3.82 to 4.56 ns and macro                from STA.
       pins at 4.05 to 4.72 ns at ss in r12.
R20    An ideal ``{0 3.5}`` waveform times the     minor     A source latency window on the falling edge of  read setup and pulse width slack at the
       read and the 3.0 ns pulse floor at exactly            ``clk`` in the functional mode, so that STA     two ends of the window (run r13)
       3.5 ns, with no duty tolerance.                       times the read at the latest falling edge and
                                                             the pulse at the earliest.
R21    At ss the macro reads wrong values in the   serious   None built. No clock waveform from 2.5 to 6.25  open item ``sram_read_sense``
       decks that build the views: with port 0               ns high removes it, and tt reads every value    (runs/s02_sram_read_views.rst)
       writing the row that port 1 reads every 1             right. The block meets every failing case:
       after a 0 reads as 0, and with port 0 in              over the bench's runs 20.2% of the reads on
       another row or idle 16 to 26 of 40 reads              port 1 come with port 0 writing the same row,
       of a 0 after a 1 keep the 1.                          67.7% another row and 12.1% with it idle
                                                             (``make sram_ports``). The fix lies in the
                                                             macro.
R22    Two clock tree wires of 700 um and 1 mm     serious   A step after the tree splits each net over      run r16: no clock tree pin over 0.5 ns at
       reach 0.504 to 0.549 ns at ss extracted,              0.33 ns at ss on placement estimates into       any corner in sign-off (worst 0.373 ns at
       while the tree's placement estimates read             groups within 300 um, and a far SRAM clock      ss), high pulse slack +0.220 ns at ss
       0.26 to 0.36 ns and no later stage repairs            pin's buffer goes halfway along the route
       clock slew.                                           around the macro.
R23    The touch stage's retry after DRT-1231      serious   The stage runs again in a new session with the  run r16: the touch routed clean after two
       routes the whole design again in the same             wires over the named pins' cells removed, and   restarts, and no data pin off the read
       session and ends at 171 markers, so 17                buffers nets that repair leaves as they were.   data nets is over the limit
       data pins stay over the slew limit at ss.
R24    Read data nets carry antenna diodes from    minor     Registers fixed at their pins from global       make sram_read_nets on r16: no diode,
       global routes that run far past their                 placement on, the global routes' diodes taken   loads 2.58 to 4.78 fF, pins 1.085 to 1.385
       pins, and detailed placement moves their              off these nets, and the kept diodes renamed so  ns at ss; the edge stays over the limit
       registers, which adds load to an edge                 that the later repair runs.
       already over the limit.
R25    The wrong reads at ss rest on decks whose   serious   The failing plans run again on the kit's        run s04: the whole array reads right or
       array is reduced.                                     netlist with the whole array, and the sense     wrong exactly as the reduced decks
                                                             amplifier's input paths compared with the
                                                             reduced netlist.
R26    The views carry the kit's typical setup     minor     The read report gives the worst slack per       make sram_read_report on r16: setup +6.608
       and hold on the macro's inputs at every               input group against the view's check value.     ns at ss, hold +0.077 ns at ff (plan,
       corner, and the derate covers only delays.                                                            section 11.2)
R27    The capture hold check and STA differ by    minor     The check takes the SDC's early derate on the   make sram_capture_hold on r14 (run r15,
       0.03 to 0.3 ns on the same layout.                    macro and the hold uncertainty, and leaves out  section 6)
                                                             only the shared clock path's credit and the
                                                             better data edge.
R28    A macro clock tap on the leaf buffer's      serious   The tap is the input net of the group buffer    run r17: clock report per macro (lead of
       input net, as first proposed, is the tap              above that leaf, found by query, and every pin  each pin over its capture registers) and
       already in use and gives no lead, while               keeps its own ``clkbuf_8`` (and a far pin its   the SRAM read report's setup per macro
       dropping a stage from the pin's branch                ``clkbuf_16`` driver), placed at the group
       breaks the clock slew limit (0.504 ns in              buffer so that the tap net carries no long
       r14, 0.58 ns in r08).                                 wire.
R29    Moving the touch's buffering into the ECO   serious   The touch stays a stage of its own after the    run r17: the touch routed clean with no
       round would leave the nets that the                   round's full route, and takes the wires off     restart, and no data pin off the read data
       round's full route detours over the slew              every pin reached on met1 alone before its      nets is over the limit at any corner
       limit and unlisted.                                   first route, so that it needs no restart.
R30    Targets read on the window pass gain        minor     Read setup and pulse targets are read on the    run r17: the SRAM read report's passes
       common-path credit (r16: read +0.073 ns               pass that is worst for each, the read with the  with the falling edge held at each end of
       on the window, +0.060 ns from the latest              falling edge held at the latest end of its      its window
       edge; pulse +0.220 ns against +0.191 ns               window and the pulse at the earliest.
       from the earliest).
R31    The patched bench would read release 2.2's  minor     The patched model writes the ECO's cases into   the bench on both configurations, release
       expected values (ID 0x424D5801 in                     ``tests/cases/eco1``, where the patched bench   2.2 and ECO 1, in the release run
       ``k16_auto``, FLAGS 0x000 after HELD in               reads them. ``tests/cases`` stays as
       ``k2_held``), and writing the cases again             released.
       in place breaks the base bench.
R32    New cells in filler sites lie under the     serious   The ECO script routes again, incrementally,     the ECO stage routed clean with no
       met1 and met2 wires of nets that the ECO              the new and edited nets, every net whose        restart, and DRC, LVS and routing in the
       does not edit. Routing only the edited                wires cross a new cell's box, and the wires     ECO's sign-off, in the release run
       nets left 1,873 markers in the ECO round              over every pin reached on met1 alone.
       of run r09, and a new ``sdfrbp_1`` in MX
       under a met2 wire repeats DRT-1231.
R33    Filler replaced by new cells and named in   minor     The exception names only the new cells'         frozen check of the ECO's sign-off, in
       the frozen table's exceptions fails the               prefix (``eco1_*``).                            the release run
       check, since filler is not compared and
       an exception that matches nothing fails.
R34    Scan shift against release 2.2's chain      minor     The ECO writes its own chain file.              scan shift simulation of the ECO netlist
       file fails on the two chains that the                                                                 in the release run
       ECO lengthens.
R35    A binner read that takes a slot between a   serious   Two pending bits hide a first sample's          bench run ``first_update`` (fails on
       first sample's count update and its                   magnitude and phase words of the entering       release 2.2's binner), equivalence of the
       magnitude or phase update returns the word            bin until their own update entries.             ECO netlist, in the release run
       from before the clear, since every word's
       visibility came from the bin's valid bit.
R36    The slew rows of the read data nets waive   serious   Own check ``slew_pins`` fails any pin over      ``make slew_pins`` on both configurations
       every pin of their mode and corner, clock             the SDC's limit, at any corner and mode, that   and ``make slew_pins_bad``, in the
       pins among them (r14 had 21 such pins).               is not a ``dout1`` pin or the D pin it drives.  release run
R37    The IR analysis fed every met5 strap along  minor     Sources at both ends of each strap alone        IR check of both sign-off runs and
       its length, while the top reaches the                 (``signoff/bmx_power_sources.toml``, written    ``make power_sources_check``, in the
       straps only at their ends.                            from the routed database).                      release run
R38    The sign-off record held run r11's setup    minor     The release 2.2 figures of a rebuilt base and   record check of the release bars of both
       and hold, within 2% of the period of                  of the ECO's trial are recorded, and the        configurations, in the release run
       a run that lost all of r17's margin.                  release run is compared with them.
R39    Four nets of release 2.3's GDS broke the    serious   Own check ``antenna_layers`` judges each        ``make antenna_layers`` on release 2.2's
       kit's side-area antenna ratio on met3 or              island from the layer order of manufacture,     mended database (runs r21 and r22) and on
       met4 while ``check_antennas`` passed: it              with no gate area for a diode cell; stage       ECO 1's (run r22), and ``make
       takes the diode cell's ANTENNAGATEAREA as             ``5_5_antenna`` and ECO 1's stage add the       antenna_layers_bad``; each passed
       gate area, so each diode dilutes the                  diodes that raise each island's limit 10%
       ratio, and the repair stops short.                    past its ratio.
=====  ==========================================  ========  ==============================================  ==========================================

2. Layout results
=================

The findings that only the layout can settle were read from run r17,
on which release 2.2 is declared (runs/r17_signoff.rst), with the
sign-off command's extracted parasitics, the per-corner SRAM views and
the project's own checks. Figures through a
macro rest on views whose read arcs come from reduced-array decks, and
are estimates.

The read (R4, R11, R16) is timed by STA from the latest falling edge of
the 3.7 ns high phase, with each ``dout1`` pin driving its register at
the pin, and meets setup at every corner. The worst macro at ss has
+0.305 ns (lane 1, part 1) and the best +0.824 ns, from the latest
falling edge, and 0.4 ns more from the earliest (R19, R20, R30). The
macro clock pins take their clock one tree stage earlier than in r16
(R28), and the clock report gives each pin's lead over its capture
registers: +0.21 to +0.36 ns at ss on the four near ``clk1`` pins and
-0.05 to +0.06 ns on the three far ones. The read data pins are over the
SDC's slew limit at every corner, as R17 expected, with a worst of 1.412
ns at ss, and stay an open item. STA times the capture hold on the
rising-edge arc (R18): +0.759 ns at ss, +0.758 ns at tt and +0.771 ns at
ff for the worst macro, beside the project's own check, whose least
margin is 0.358 ns at ss (runs/r17_signoff.rst, section 6). The macros'
high pulse slack is +0.219 ns at ss from the earliest falling edge,
against the 3.0 ns floor (R20, R30). The decks behind the views read
wrong values at ss (R21), which stays open.

The SRAM address pins (R5) each have a pair of ``clkinv_8`` in front of
them, behind a ``buf_8``. The sign-off run holds them to the SDC's limit,
which they meet at every corner. Their worst slew in run r17 is 46.8 ps
at ss (44 of 112 pins over the kit's 40 ps), 29.0 ps at tt and 21.3 ps
at ff (scripts/sram_pin_slew.tcl on the sign-off parasitics).

The write channels (R6) routed without overflow, and detailed routing
ended with no violation in r17. The touch stage routed clean in its
first session with no restart, and no data pin off the read data nets is
over the slew limit at any corner (R23, R29). The crossings (R13) passed with the
request and acknowledge synchronizers, the bridge's core reset and the
held request and response words listed. The scan chains (R15) shift
their flop count in cycles in the scan shift simulation of the final
netlist.
