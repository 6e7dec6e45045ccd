# bmx: behavioral-model extraction accumulator

bmx is the block of a vector signal analyzer ASIC that fits a power
amplifier's generalized memory-polynomial model from a captured record. It
takes time-aligned stimulus and response samples on an AXI4-Stream port,
forms up to 16 basis terms per sample, accumulates the Hermitian Gram
matrix and the cross-vector in SRAM, solves the normal equations by complex
Cholesky factorization at the end of each record, and keeps AM/AM and AM/PM
statistics in 64 bins. Software reaches it over APB. It is built for
sky130hd with the fab's approved cell list, at 80 MHz, with two lanes and
seven `sky130_sram_1kbyte_1rw1r_32x256_8` macros.

Release 2.0 changes the block's clock interface. The core clock `clk`
must be high for 3.7 ns of its 12.5 ns period, with the falling edge 3.5
to 3.9 ns after the rising edge, instead of a 50% clock. The SRAM macros
launch their read data from the falling edge, and at the slow corner the
read takes about 6.7 ns from that edge in a circuit simulation of the
macro, which the 50% clock did not leave before the capture edge
(integration datasheet, section 7). Release 1.1, with the 50% clock,
stays buildable from commit 3a8358a.

![Routed layout of run r16, release 2.1 (cells without taps and fill, macro outlines)](runs/layout.png)

## Status

Release 2.1 is declared on run r16 (runs/r16_signoff.rst) at commit
aef53b5, and is **not signed off**. One `make signoff` from a clean
checkout with an empty build folder gave **SIGNOFF OPEN**, with 29
checks passed and electrical open on the slew of the SRAM read data nets
alone (416 pins at every corner, worst 1.385 ns at ss). The other open
items are the macro's wrong reads at ss in the project's circuit
simulation (`sram_read_sense`), the SRAM address pin slew and two
equivalent mutants. `signoff run --release` on the same database gave
SIGNOFF FAIL, since the release bars take no open item. Release 2.1 changes
only the flow: the clock tree splits long spans and places the far SRAM
clock buffers along the route around the macro, the read data registers
are fixed at their pins with no antenna diode on their nets, and the
touch stage routes clean. Its RTL and clock interface are those of
release 2.0.

Release 2.0 was declared on run r14 (runs/r14_signoff.rst) at commit
83daf56, with SIGNOFF OPEN: besides the read data pins, 21 other pins at
ss were over the slew limit. It stays buildable from that commit.

Release 1.1 was signed off with SIGNOFF PASS on run r12
(runs/r12_signoff.rst) at commit 3a8358a, with a 50% clock. Its SRAM read
access at ss was an open item of the project's own, which release 2.0
closes in STA, and it stays buildable from that commit.

## Open rows

These rows stand in signoff/pending. The rows named `bmx:electrical:...`
are sign-off items, the others are the project's own.

| Row | Best figure | Cause |
|---|---|---|
| `sram_read_sense` | at ss, 16 to 26 of 40 reads of a 0 after a 1 keep the 1 (port 0 idle or in another row), and every 1 after a 0 reads as 0 with port 0 in the same row | the macro's sense amplifier at the slow corner in the reduced-array decks, confirmed read for read on the kit's netlist with the whole array (runs/s04_sram_read_second_method.rst); met by the block's port use, so the fix lies in the macro (runs/s02_sram_read_views.rst, runs/s03_sram_ports.rst) |
| `bmx:electrical:slew/*` (six items) | 416 pins over 0.5 ns at every corner, all on the SRAM read data nets (worst 1.385 ns at ss, 0.959 at tt, 0.764 at ff) | the macro's own read data edge (0.76 to 1.5 ns at 2 to 30 fF), met by no load on the pin; each register is fixed at its pin with no diode on the net, after three attempts (runs/r16_signoff.rst, section 4) |
| `sram_pin_slew` (kit limit 40 ps) | 46.0 ps at ss in r16 (42 of 112 pins over), 28.6 ps at tt, 21.1 ps at ff | the macro's pin load against the fastest approved inverter, after three attempts (runs/r07_sram_pins.rst) |
| `mutant_survivors` | 29 of 30 and 19 of 20 caught | the two survivors are equivalent at the ports (runs/f01_function.rst) |

Closed in release 2.1 (run r16): every slew miss of the block's own. No
clock tree pin is over 0.5 ns at any corner (worst 0.373 ns at ss, where
r14 had four pins at 0.504 to 0.549 ns), and no data pin off the read
data nets is over at ss, since the touch stage now routes clean. Closed
in r13 and held since: the SRAM read access at ss, which STA times on
the per-corner views and meets at every corner (+0.073 ns in r16's
sign-off run). The views rest on reduced-array decks, so the figure is
an estimate.

## Targets

The table gives each target against its figure in run r16, unless
another run is named. Timing through a macro rests on the macro's views,
whose read arcs come from the project's own circuit simulation and whose
other figures are the kit's typical ones, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss 100 C with OCV | 12.5 ns, setup slack >= 0 | +0.073 ns on the SRAM read of lane 1, part 1 (the SRAM read report gives +0.060 ns on the same path with the falling edge held at the latest end of its window, and +0.073 ns over the window as the SDC sets it), met at every corner in both modes | r16 sign-off, SRAM read report |
| Core clock waveform | high 3.7 ns, falling edge within 0.2 ns (release 2.0) | macros' high pulse slack +0.220 ns at ss from the earliest falling edge (3.0 ns floor), +0.372 ns at tt, +0.448 ns at ff | r16 sign-off |
| Hold, both modes, every corner | slack >= 0 | +0.046 ns at ff (input `apb_pwdata[23]`, both modes), removal +0.065 ns at ff | r16 sign-off |
| Slew, capacitance, fanout | Liberty and SDC (0.5 ns) | slew open: 416 read data pins over at every corner and no other pin; no capacitance or fanout miss | r16 sign-off |
| Clock-pin slew at typical | 150 ps | 129.2 ps | r16 sign-off |
| Port register skew | the sign-off limit (0.5 ns in `func`) | 0.377 ns at ss in `func` (0.429 ns in `shift` against 1.5) | r16 sign-off |
| Throughput at K = 16, solver idle | 76 cycles | 76 | bench `test=workload` |
| Throughput at K = 16, solver busy | 101.34 cycles | 101.33 mean | bench `test=workload` |
| Die area | at most 5.80 mm2 | 5.734 mm2 (2,834 x 2,024 um box) | r16 sign-off |
| Cell count | about 35,000 (estimate); about 67,000 planned after correction (plan, section 11.3) | 67,455 cells after synthesis at two lanes | r16 sign-off |
| Utilization over the L | 46% at the floorplan | 46.1% at the floorplan, 53.13% routed with taps | r16 audit |
| Static IR drop | 3% per rail | 0.05% (0.90 mV) with every met5 strap fed (estimate) | r16 sign-off |
| Hold buffers | under 8% of cell area | 284 hold buffers, 0.168% of the cell area | r16 audit |
| Approved cells only | every routed instance | 404,868 instances, none off the list | r16 audit |
| Scan | eight chains within one | 8 chains of 1,258 and 1,259 flops, each delay equal to its flop count | r16 scan shift |
| SRAM read capture hold | at least 0.15 ns | 0.694 ns worst margin at ss, 0.734 ns at tt, 0.732 ns at ff, with the SDC's derate and uncertainty and without the shared clock path's credit (STA on the rising-edge arc: +1.125, +0.966, +0.912 ns) | r16 capture hold check |
| Antenna, routing | clean | clean | r16 sign-off |
| DRC, LVS | clean | DRC clean (density not checked, the macros are black boxes), LVS clean | r16 sign-off |
| RTL against the layout | equivalent | equiv, rtl and gate simulation pass | r16 sign-off |
| Testbench | every run passes | 12 of 12 on the new clock waveform, and all on the final netlist | r16 sign-off |
| Coverage | 90% lines and branches | 98.3% lines, 97.5% branches | r16 sign-off |
| Mutants | 85% and 70% | 96.7% (29 of 30), 95% (19 of 20) | r16 sign-off |
| Power | reported | 131.9 mW at tt on the workload (estimate: the macros count only what their typical view states) | r16 sign-off |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and the case generator |
| tests/ | generated cases, bad inputs for the own checks, the four-state reset check |
| constraints/ | SDC of the `func` and `shift` modes, and the flow's SDC |
| flow/ | synthesis, floorplan, grid, placement, scan, clock tree, routing, ECO and stream scripts |
| scripts/ | approved cell list, floorplan check, layout audit, scan shift simulation, SRAM capture hold, SRAM read report and read data nets, clock report, hand-off views, SRAM read access decks, wire capacitance fit |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | plan and specification, interface, design review table, integration datasheet |
| runs/ | run table, run records, sign-off and audit excerpts and the layout picture |

## Tools and packages

The build needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy and pytest (pytest 8.3.4 is the one
package that CI installs), GNU make and rsync, the sky130A PDK under
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`, the OpenROAD
flow scripts' sky130hd layer map under `$FLOW_HOME` (read at run time for
the GDS), ngspice for the SRAM read access decks, and the `signoff`
command, which is the project's sign-off.

## Commands

| Command | What it does |
|---|---|
| `make gds` | synthesis to the routed, filled GDS, one database per stage, with the ECO and touch stages on the routed database |
| `make signoff` | `make gds`, the whole sign-off run, then the own checks: layout audit, scan shift, four-state, hand-off views and their read-back, SRAM capture hold, SRAM read report, SRAM read data nets, clock report |
| `make sram_read_report` | SRAM read setup and hold per macro and the macros' high pulse, with the falling edge held at each end of its window and over the window as the SDC sets it (the last pass is what sign-off times), and the worst setup and hold slack on the macros' input pins against the view's own check values |
| `make sram_ports` | the bench's runs with a monitor on each SRAM macro, counting the reads on port 1 by what port 0 does on the same edge (runs/s03_sram_ports.rst) |
| `make views` | hand-off views under build/views: GDS, abstract LEF, netlists, SPEF and Liberty models per corner, SDC per mode, pin order |
| `make audit` | the layout audit against the approved cell list, with counts by cell family |
| `make function` | sign-off checks of lock, design, bench, coverage and mutants |
| `make sram_capture_hold_bad`, `make audit_bad`, `make scan_shift_bad`, `make cells_bad` | each own check on its bad inputs in tests/cases |
| `make cell_count` | the RTL cell count at two and three lanes |
| `make picture` | the layout picture of the routed database |
| `python3 scripts/sram_read_access.py` | the SRAM read decks in ngspice, and with `--figures` the summary that the macro views take (runs/s01_sram_read_access.rst, runs/s02_sram_read_views.rst) |
| `tb/run.sh` | the testbench runs without the sign-off command |

`make signoff` runs outside CI. The test command, which CI runs, is:

```
make ci
```

It runs the model's self-tests, the four-state check, the scan shift
script on its bad input, `make function` (bench, coverage and mutants)
beside the flow through global placement and scan stitching with its
constraint, macro, supply, floorplan and chain checks, and
`signoff run --early` on the stitched database. CI places without the
timing-driven mode, which its checks do not need. It took 511 s in a
clean clone with an empty HOME on this machine at commit 92974f4, after
run r16, and 605 s at 10ed05d. Later commits change only documents.
