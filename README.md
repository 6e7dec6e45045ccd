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

![Routed layout of run r13, whose DEF run r14 repeats (cells without taps and fill, macro outlines)](runs/layout.png)

## Status

Release 2.0 is declared on run r14 (runs/r14_signoff.rst), which is **not
signed off**. `make signoff` ran in a clean clone of commit 83daf56 with an
empty build folder, without a stop through every stage and the whole
sign-off run (4 h 24 min). Its touch stage did not route clean (171
markers, as in run r13) and handed on its input, the ECO stage's
database, by itself. Every stage gave run r13's figures to the last
digit, and the routed DEF and netlist equal r13's. The sign-off run gave
**SIGNOFF OPEN**: 29 checks passed and electrical is open, with the SRAM
read data pins over the SDC's 0.5 ns slew limit at every corner and 21
other pins at ss (signoff/pending). Setup, hold and the macros' pulse
width are met in both modes at every corner, with the SRAM read timed by
STA on the per-corner views (+0.087 ns setup at ss on a read path, +0.043
ns hold at ff). DRC, LVS, routing, antenna, crossings, equivalence, the
rtl check, gate simulation, bench, coverage, mutants, clocks, IR, power
and the goals pass, and the record check finds every figure within 2% of
r11's. The command's own-check step ran the touch stage again, since the
handed-on database had kept its input's date; it was stopped by hand, the
same database was put back, and `make own_checks` ran by hand in the same
clone (the fix is commit d8fd17b). Every own check passed: layout audit,
scan shift, four-state, hand-off views and their read-back, SRAM capture
hold, SRAM read report and clock report. `signoff run --release` on the
same database gave SIGNOFF FAIL with the same 29 checks passed, since the
release bars take no open item.

Later commits change the SRAM read report (a third pass over the
falling-edge window as the SDC sets it, which gives the sign-off run's
figures), add the port use report (`make sram_ports`,
runs/s03_sram_ports.rst), make the ECO and touch stages give a handed-on
database the current date, make the touch stage hand on its input before
its antenna passes when its route is not clean, and change documents.
The read report was run by hand on r14's database; the two flow changes
leave the stages' databases as they were and were not run in a whole
`make signoff`.

The project's own circuit simulation of the macro shows reads at ss that
resolve to the wrong value, with or without a write on port 0, at every
high phase simulated (runs/s02_sram_read_views.rst). STA cannot see this,
and it stays open as a fault of the macro at the slow corner.

Release 1.1 on run r12 (50% clock) was signed off with SIGNOFF PASS and
stays buildable from commit 3a8358a. Its read access at ss was an open
item of the project's own, which release 2.0 closes in STA.

## Open rows

These rows stand in signoff/pending. The rows named `bmx:electrical:...`
are sign-off items, the others are the project's own.

| Row | Best figure | Cause |
|---|---|---|
| `sram_read_sense` | at ss, 16 to 26 of 40 reads of a 0 after a 1 keep the 1 (port 0 idle or in another row), and every 1 after a 0 reads as 0 with port 0 in the same row | the macro's sense amplifier at the slow corner in the decks; no clock waveform from 2.5 to 6.25 ns high removes it; the block meets every failing case (in the bench, 20.2% of reads with port 0 writing the same row, 67.7% another row, 12.1% idle: runs/s03_sram_ports.rst), so the fix lies in the macro; not built |
| `bmx:electrical:slew/*` (six items) | 435 pins over 0.5 ns at every corner (worst 1.673 ns at ss, 0.967 at tt, 0.764 at ff), and at ss 21 more at 0.504 to 0.574 ns | the macro's own read data edge (0.76 to 1.5 ns at 2 to 30 fF), after two layout attempts (repeaters on a 30 fF net in r12, one register at the pin since r13); no load on the pin meets the limit in the decks, so no third layout attempt is in reach with this macro; the 21 at ss are 17 data pins that the touch stage did not buffer, since its route does not come clean (171 markers), and four clock tree pins on two long clock wires: a clkbuf_16 driving two clock gates about 430 and 590 um away, and an SRAM clock driver about 700 um from the buffer at its macro |
| `sram_pin_slew` (kit limit 40 ps) | 46.3 ps at ss in r14 (45 of 112 pins over), 28.8 ps at tt, 21.1 ps at ff | the macro's pin load against the fastest approved inverter, after three attempts |
| `mutant_survivors` | 29 of 30 and 19 of 20 caught | the two survivors are equivalent at the ports |

Closed in r13 and held in r14: the SRAM read access at ss, which STA now times on the
per-corner views and meets at every corner (+0.066 ns at ss, lane 1 part
1, from the latest falling edge, +0.087 ns in the sign-off run). The views rest on reduced-array decks,
so the figure is an estimate.

## Targets

The table gives each target against its figure in run r14, unless
another run is named. Timing through a macro rests on the macro's views,
whose read arcs come from the project's own circuit simulation and whose
other figures are the kit's typical ones, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss 100 C with OCV | 12.5 ns, setup slack >= 0 | +0.087 ns on the SRAM read of lane 1, part 1 (the SRAM read report gives +0.066 ns on the same path with the falling edge held at the latest end of its window, and +0.087 ns over the window as the SDC sets it), met at every corner in both modes | r14 sign-off, SRAM read report |
| Core clock waveform | high 3.7 ns, falling edge within 0.2 ns (release 2.0) | macros' high pulse slack +0.191 ns at ss from the earliest falling edge (3.0 ns floor), +0.395 ns at tt, +0.471 ns at ff | r14 sign-off |
| Hold, both modes, every corner | slack >= 0 | +0.043 ns at ff (register hold, both modes), removal +0.064 ns at ff | r14 sign-off |
| Slew, capacitance, fanout | Liberty and SDC (0.5 ns) | slew open: 435 read data pins over at every corner, 21 more at ss; no capacitance or fanout miss | r14 sign-off |
| Clock-pin slew at typical | 150 ps | 132.9 ps | r14 sign-off |
| Port register skew | the sign-off limit (0.5 ns in `func`) | 0.380 ns at ss in `func` (0.437 ns in `shift` against 1.5) | r14 sign-off |
| Throughput at K = 16, solver idle | 76 cycles | 76 | bench `test=workload` |
| Throughput at K = 16, solver busy | 101.34 cycles | 101.33 mean | bench `test=workload` |
| Die area | at most 5.80 mm2 | 5.734 mm2 (2,834 x 2,024 um box) | r14 sign-off |
| Cell count | about 35,000 (estimate); about 67,000 planned after correction (plan, section 11.3) | 67,455 cells after synthesis at two lanes | r14 sign-off |
| Utilization over the L | 46% at the floorplan | 46.1% at the floorplan, 53.11% routed with taps | r14 audit |
| Static IR drop | 3% per rail | 0.05% (0.90 mV) with every met5 strap fed (estimate) | r14 sign-off |
| Hold buffers | under 8% of cell area | 273 hold buffers, 0.161% of the cell area | r14 audit |
| Approved cells only | every routed instance | 404,780 instances, none off the list | r14 audit |
| Scan | eight chains within one | 8 chains of 1,258 and 1,259 flops, each delay equal to its flop count | r14 scan shift |
| SRAM read capture hold | at least 0.15 ns | 0.842 ns worst margin at ss, 0.882 ns at tt, 0.880 ns at ff (STA on the new rising-edge arc: +1.128, +0.968, +0.913 ns) | r14 capture hold check |
| Antenna, routing | clean | clean | r14 sign-off |
| DRC, LVS | clean | DRC clean (density not checked, the macros are black boxes), LVS clean | r14 sign-off |
| RTL against the layout | equivalent | equiv, rtl and gate simulation pass | r14 sign-off |
| Testbench | every run passes | 12 of 12 on the new clock waveform, and all on the final netlist | r14 sign-off |
| Coverage | 90% lines and branches | 98.3% lines, 97.5% branches | r14 sign-off |
| Mutants | 85% and 70% | 96.7% (29 of 30), 95% (19 of 20) | r14 sign-off |
| Power | reported | 131.9 mW at tt on the workload (estimate: the macros count only what their typical view states) | r14 sign-off |

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and the case generator |
| tests/ | generated cases, bad inputs for the own checks, the four-state reset check |
| constraints/ | SDC of the `func` and `shift` modes, and the flow's SDC |
| flow/ | synthesis, floorplan, grid, placement, scan, clock tree, routing, ECO and stream scripts |
| scripts/ | approved cell list, floorplan check, layout audit, scan shift simulation, SRAM capture hold, clock report, hand-off views, SRAM read access decks, wire capacitance fit |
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
| `make signoff` | `make gds`, the whole sign-off run, then the own checks: layout audit, scan shift, four-state, hand-off views and their read-back, SRAM capture hold, SRAM read report, clock report |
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
timing-driven mode, which its checks do not need. It took 557 s in a
clean clone with an empty HOME on this machine at commit d654e2f, after
604 s at d8fd17b beside r14's own checks and release run. Later commits
change only documents.
