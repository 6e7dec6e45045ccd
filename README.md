# bmx: behavioral-model extraction accumulator

bmx is the block of a vector signal analyzer ASIC that fits a power
amplifier's generalized memory-polynomial model. It takes stimulus and
response samples on AXI4-Stream, accumulates the Gram matrix and
cross-vector of up to 16 basis terms in SRAM, solves the normal equations
by complex Cholesky factorization at the end of each record, and keeps
AM/AM and AM/PM statistics. Software reaches it over APB. It is built for
sky130hd with the fab's approved cell list at 80 MHz, with two lanes and
seven `sky130_sram_1kbyte_1rw1r_32x256_8` macros. The core clock is high
for 3.7 ns of its 12.5 ns period (integration datasheet, section 7).

![Routed layout of run r17, release 2.2, which ECO 1 keeps but for 47 cells in filler sites; the antenna stage adds 49 cells to it](runs/layout.png)

## Status

**Antennas.** The GDS of releases 2.2 and 2.3 as r17 to r20 built them
breaks the kit's side-area antenna ratio on four nets (up to 4,668
against 3,661 on met3), which the sign-off's antenna check passes: it
takes the diode cell's ANTENNAGATEAREA as gate area, so a diode divides
an island's ratio instead of only raising its limit. The own check
`make antenna_layers` judges each island by the layer order of
manufacture, with no gate area for a diode, and stage `5_5_antenna` of
the base flow and ECO 1's stage add the diodes (or, past 12 at one
gate, a buffer) that bring every island 10% under its limit. Main now
builds these mended layouts. Run r21 (runs/r21_antenna.rst) laid release
2.2 out with the stage (47 diodes, 2 buffers), and run r22
(runs/r22_antenna_eco1.rst) laid ECO 1 out on it at commit 3fd3727 (46
cells and 1 diode) and signed off and checked both. Both sign-off runs
gave **SIGNOFF OPEN**, electrical open on the 416 read data pins alone,
and every own check of both passed, `make antenna_layers` among them:
no island over its limit, the worst at 4,695.6 against 5,225.5 on met4
(89.9%), and the four reported nets at 83% of their limits or less in
r21's layout. ECO 1 on the
mended base gives setup +0.258 ns, hold +0.042 ns, clock-pin slew
137.5 ps at tt, 46 cells added and none moved or removed, and keeps
release 2.2's abstract and pin order.
The mended layouts are not declared as releases and had no release
run: releases 2.2 and 2.3 stand as declared on r17 and r20 below, with
the four nets over the limit in their GDS.

Release 2.3 is release 2.2 with ECO 1, made on release 2.2's routed
database. It adds the HELD flag and its interrupt (interface
specification, section 4.3) and mends the binner, whose reads during a
bin's first update after a clear returned the word from before the clear
(section 5.6). Release 2.3 is declared on run r20 (runs/r20_signoff.rst),
one `make signoff` from a clean checkout of commit 9dccd16 with the
release bars beside it, and is **not signed off**. The run rebuilt
release 2.2 and signed it off, laid ECO 1 out on it and signed that off:
both gave **SIGNOFF OPEN**, with electrical open on the slew of the 416
SRAM read data pins alone (the macro's own edge), and every own check of
both passed, `make slew_pins` among them. `signoff run --release` fails
both on that item alone, since the release bars take no open item. ECO 1
gives setup +0.258 ns, hold +0.043 ns, 47 cells added and none moved or
removed, and keeps release 2.2's abstract and pin order. The SRAM reads
at ss stay open, since the macro reads wrong values in its circuit
simulation. runs/signoff.csv holds the figures that r22's sign-off runs
of the mended layouts recorded.

Release 2.2 is declared on run r17 (runs/r17_signoff.rst) at commit
32933a8, and is not signed off (SIGNOFF OPEN on the same slew item).
Runs e02 and r20 rebuilt it with r17's figures; their sign-off feeds the
IR analysis only at the strap ends, where the top joins the grid.

Releases 2.1 (r16) and 2.0 (r14) were declared with SIGNOFF OPEN, and
release 1.1 was signed off with SIGNOFF PASS on r12, with a 50% clock.
Open items are listed in signoff/pending, and each run in runs/.

## Targets

The table gives each target against release 2.2 on run r17, whose
figures e02 and r20 repeat (the IR drop from e02 and r20), and against
release 2.3, ECO 1 in run r20, and against the layouts with the
antenna stage that main builds: release 2.2 laid out in run r21, with
its own checks and the sign-off figures of run r22, and ECO 1 on it in
run r22. Figures through a macro rest on the
project's own read simulation and the kit's typical views, so they are
estimates.

| Target | Specification | r17, release 2.2 | r20, release 2.3 | r21, release 2.2 mended | r22, release 2.3 mended |
|---|---|---|---|---|---|
| Setup, `clk` 12.5 ns, ss with OCV | slack >= 0 | +0.258 ns (`u_basis`), met at every corner in both modes | +0.258 ns, met at every corner in both modes | +0.258 ns, met at every corner in both modes | +0.258 ns, met at every corner in both modes |
| SRAM read setup, ss, latest falling edge | at least +0.25 ns (release 2.2) | +0.305 ns (lane 1, part 1) | +0.307 ns (lane 1, part 1) | +0.305 ns (lane 1, part 1) | +0.306 ns (lane 1, part 1) |
| SRAM reads at ss | every read right | wrong in the macro's circuit simulation, open | open, as release 2.2 | open, as release 2.2 | open, as release 2.2 |
| Macros' high pulse, earliest falling edge | 3.0 ns floor, slack no worse than +0.191 ns | +0.219 ns at ss | +0.217 ns at ss | +0.222 ns at ss | +0.221 ns at ss |
| Hold, both modes, every corner | slack >= 0 | +0.040 ns at ff (`apb_pwdata[24]`) | +0.043 ns at ff | +0.040 ns at ff | +0.042 ns at ff |
| SRAM read capture hold, own check | at least 0.15 ns (0.30 ns aimed) | 0.358 / 0.545 / 0.604 ns at ss / tt / ff | 0.358 / 0.544 / 0.604 ns at ss / tt / ff | 0.358 / 0.545 / 0.604 ns at ss / tt / ff | 0.358 / 0.544 / 0.604 ns at ss / tt / ff |
| Macro input hold at ff | no worse than +0.077 ns | +0.199 ns | +0.199 ns | +0.199 ns | +0.199 ns |
| Slew, capacitance, fanout | 0.5 ns and Liberty | slew open on 416 read data pins at every corner (worst 1.412 ns at ss), none elsewhere (`make slew_pins`) | slew open on the same 416 pins (worst 1.412 ns at ss), none elsewhere (`make slew_pins`) | slew open on the same 416 pins (worst 1.412 ns at ss), none elsewhere (`make slew_pins`) | slew open on the same 416 pins (worst 1.412 ns at ss), none elsewhere (`make slew_pins`) |
| Clock tree pins | 0.5 ns at every corner | worst 0.348 / 0.226 / 0.164 ns at ss / tt / ff | none over 0.5 ns at any corner (`make slew_pins`) | none over 0.5 ns at any corner (`make slew_pins`) | none over 0.5 ns at any corner (`make slew_pins`) |
| Clock-pin slew at tt | 150 ps | 135.2 ps | 137.2 ps | 135.2 ps | 137.5 ps |
| Port register skew | 0.5 ns in `func` | 0.423 ns at ss (0.470 ns in `shift` against 1.5) | 0.420 ns at ss (0.474 ns in `shift`) | 0.423 ns at ss (0.470 ns in `shift`) | 0.424 ns at ss (0.475 ns in `shift`) |
| Throughput at K = 16 | 76 cycles idle, 101.34 busy | 76, 101.33 mean (bench `test=workload`) | 76, 101.33 mean | 76, 101.33 mean | 76, 101.33 mean |
| Die area | at most 5.80 mm2 | 5.734 mm2 | 5.734 mm2 | 5.734 mm2 | 5.734 mm2 |
| Cell count | about 35,000 (estimate) | 67,455 after synthesis at two lanes (plan, section 11.3) | release 2.2's cells and 47 more (67,328 in the synthesis of the mended RTL) | release 2.2's cells with 47 antenna diodes and 2 buffers (67,455 after synthesis) | r21's cells, 46 more and 1 antenna diode (67,328 in the synthesis of the mended RTL) |
| Utilization over the L | 46% at the floorplan | 53.14% routed with taps | 53.15% routed with taps | 53.14% routed with taps | 53.15% routed with taps |
| Static IR drop, fed at the strap ends | 3% per rail, shared with the top | 0.40% (7.25 mV, e02), 2.60% left to the top | 0.40% (7.25 mV), 2.60% left to the top | 0.40% (7.25 mV), 2.60% left to the top | 0.40% (7.25 mV), 2.60% left to the top |
| Hold buffers | under 8% of cell area | 280, 0.165% | 280, 0.165% | 280, 0.165% | 280, 0.165% |
| Approved cells, scan | every instance, eight chains within one | 404,798 instances, none off the list; chains of 1,258 and 1,259 | 404,799 instances, none off the list; chains of 1,259 and 1,260 | 404,827 instances, none off the list; chains of 1,258 and 1,259 | 404,827 instances, none off the list; chains of 1,259 and 1,260 |
| DRC, LVS, antenna, routing | clean | DRC, LVS and routing clean; antenna ratio over the kit's limit on four nets (worst 4,668 against 3,661 on met3), which the sign-off's check passes | DRC, LVS and routing clean; antenna ratio over the kit's limit on four nets (worst 4,668 against 3,661 on met3), which the sign-off's check passes | DRC, LVS and routing clean; antenna ratio under the kit's limit on every net, worst 4,695.6 against 5,225.5 on met4 (`make antenna_layers`) | DRC, LVS and routing clean; antenna ratio under the kit's limit on every net, worst 4,695.6 against 5,225.5 on met4 (`make antenna_layers`) |
| Equivalence, bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 98.3% lines, 97.5% branches, 96.7% and 95% | pass, 98.3% lines, 97.6% branches, 96.7% and 100% | pass, 98.3% lines, 97.5% branches, 96.7% and 95% | pass, 98.3% lines, 97.6% branches, 96.7% and 100% |
| Power at tt on the workload | reported | 132.0 mW (68.3 mW in the macros' typical view) | 131.9 mW (68.3 mW in the macros' typical view) | 132.0 mW (68.3 mW in the macros' typical view) | 131.9 mW (68.3 mW in the macros' typical view) |

## Tools

Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy and pytest 8.3.4, GNU make, rsync, ngspice for the
SRAM read decks, the sky130A PDK under `$PDK_ROOT`, the OpenROAD flow
scripts' sky130hd layer map under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off.

## Commands

| Command | What it does |
|---|---|
| `make gds` | synthesis to the routed, filled GDS, one database per stage |
| `make signoff` | `make gds`, the sign-off run and own checks of release 2.2, then ECO 1's layout, sign-off run and own checks |
| `make eco1_layout` | ECO 1 on release 2.2's routed database, and the synthesis of the patched RTL |
| `make own_checks` | layout audit, scan shift, four-state, views, SRAM capture hold, read report and read data nets, clock report, slew off the read data nets, IR feed points, antenna ratio by the layer order of manufacture (`make antenna_layers`) |
| `make eco1_function` | `make function` on the patched copy (`eco/`, cases in `tests/cases/eco1`) |
| `make views` | hand-off views: GDS, LEF, netlists, SPEF and Liberty per corner, SDC per mode |
| `make function` | sign-off checks of lock, design, bench, coverage and mutants |
| `tb/run.sh` | the testbench without the sign-off command |

The test command, which CI runs, is:

```
make ci
```

It runs the model's self-tests, four-state, `make function`, ECO 1's
lock, design, bench and mutants, and the flow through scan stitching with
`signoff run --early`. It took 699 s in a clean clone with an empty
HOME on this machine at commit f529ae2, 887 s at commit c914a38, and 844 s
at commit 3fd3727.
