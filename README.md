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

![Routed layout, run r12 (cells without taps and fill, macro outlines)](runs/layout.png)

## Status

The design is signed off on run r12 (runs/r12_signoff.rst). One `make
signoff` from a clean checkout of commit 2c8ee34, with an empty build
folder, built the GDS with the ECO and touch stages, ran the `signoff`
command and then the project's own checks, and ended with status 0 after
4 h 0 min. The command gave **SIGNOFF PASS** with 30 checks passed, none
failed or open, and frozen, rebuilt, levels and faults not applicable,
and every own check passed. Setup and hold are met in both modes at every
corner (+0.015 ns setup at ss, +0.015 ns removal at ff), no pin is over
its slew, capacitance or fanout limit at any corner, and DRC, LVS,
routing, antenna, crossings, equivalence, the rtl check, gate simulation,
clocks, IR, power, the goals and the record pass.

Release 1.1 is declared on r12. `signoff run --release` on its database
gave SIGNOFF PASS with the same items, and its layout and the views that
`make signoff` built from it are the released ones, with their figures in
the integration datasheet. Release 1.0 stood on run r08, which was not
signed off. The RTL is frozen at commit 784e27f (the plan, section 13).

Every figure of r12 equals that of run r11 (runs/r11_signoff.rst), which
was built in steps while the slew fixes were written. From r10 to r11 the
slew misses at ss went from 74 to none. They sat on nets that the router
detours out of the band above lane 1's tiles, where the horizontal layers
are full, and repair judges a net on its Steiner estimate, so it did not
see them. The ECO stage buffers, before its repair, each net whose
extracted slew comes within 20% of the limit (a detoured net over the
limit at the far point of its route, the others on their Steiner trees).
A touch stage on the ECO stage's routed database then buffers the nets
still over the limit and reroutes only what changed.

## Open rows

These rows stand in signoff/pending as the project's own items. None is
a sign-off class, and the sign-off passes with them listed.

| Row | Best figure | Cause |
|---|---|---|
| SRAM address pin slew (kit limit 40 ps) | 44.7 ps at ss in r08; 46.3 ps in r12 (45 of 112 pins over), 28.8 ps at tt, 21.2 ps at ff | the macro's pin load against the fastest approved inverter, after three attempts |
| SRAM read access at ss | 6.7 to 6.9 ns after the falling edge against 6.25 ns (estimate) | the macro's word line and sense timing; fix designed (3.5 ns high phase), not built |
| Surviving mutants | 29 of 30 and 19 of 20 caught | the two survivors are equivalent at the ports |

Closed in r11: slew at ss (74 pins in r10). Closed in r10: capacitance
(3 pins in r09). Closed since r08: hold in scan shift, the approved-cell
audit and clock-tree slew at ss.

## Targets

The table gives each target against its figure in run r12, unless
another run is named. Timing through a macro rests on the typical-only
SRAM model, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss 100 C with OCV | 12.5 ns, setup slack >= 0 | +0.015 ns (lane 1 select to sum), met at every corner in both modes | r12 sign-off |
| Hold, both modes, every corner | slack >= 0 | +0.015 ns at ff (reset removal, both modes), register hold +0.049 ns (`func`) and +0.046 ns (`shift`) at ff, +0.072 ns at tt | r12 sign-off |
| Slew, capacitance, fanout | Liberty and SDC (0.5 ns) | no pin over at ss, tt or ff in either mode; worst capacitance 23.5 fF against 27.56 on an SRAM read data pin | r12 sign-off |
| Clock-pin slew at typical | 150 ps | 122.5 ps | r12 sign-off |
| Port register skew | the sign-off limit (0.5 ns in `func`) | 0.241 ns at ss in `func` (0.360 ns in `shift` against 1.5) | r12 sign-off |
| Throughput at K = 16, solver idle | 76 cycles | 76 | bench `test=workload` |
| Throughput at K = 16, solver busy | 101.34 cycles | 101.33 mean | bench `test=workload` |
| Die area | at most 5.80 mm2 | 5.734 mm2 (2,834 x 2,024 um box), 4.199 mm2 of core in the L | r12 sign-off |
| Cell count | about 35,000 (estimate); about 67,000 planned after correction (plan, section 11.3) | 67,455 cells after synthesis at two lanes | r12 sign-off |
| Utilization over the L | 46% at the floorplan | 46.1% at the floorplan, 53.22% routed with taps | r12 audit |
| Static IR drop | 3% per rail | 0.05% (0.90 mV) with every met5 strap fed (estimate) | r12 sign-off |
| Hold buffers | under 8% of cell area | 147 buffers, 0.086% | r12 audit |
| Approved cells only | every routed instance | 406,333 instances, none off the list | r12 audit |
| Scan | eight chains within one | 8 chains of 1,258 and 1,259 flops, each delay equal to its flop count | r12 scan shift |
| SRAM read capture hold | at least 0.15 ns | 0.626 ns worst margin at ss, 0.761 ns at tt, 0.832 ns at ff | r12 capture hold check |
| Antenna, routing | clean | clean | r12 sign-off |
| DRC, LVS | clean | DRC clean (density not checked, the macros are black boxes), LVS clean | r12 sign-off |
| RTL against the layout | equivalent | equiv, rtl and gate simulation pass (one register listed as retimed by synthesis) | r12 sign-off |
| Testbench | every run passes | 12 of 12, and all on the final netlist | r12 sign-off |
| Coverage | 90% lines and branches | 98.3% lines, 97.5% branches | r12 sign-off |
| Mutants | 85% and 70% | 96.7% (29 of 30), 95% (19 of 20) | r12 sign-off |
| Power | reported | 132.7 mW at tt on the workload (estimate: the macros count only what their typical view states) | r12 sign-off |

The own checks of r12 ran as part of `make signoff` on the signed-off
database and all passed (runs/r12_signoff.rst, section 3).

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
| `make signoff` | `make gds`, the whole sign-off run, then the own checks: layout audit, scan shift, four-state, hand-off views and their read-back, SRAM capture hold, clock report |
| `make views` | hand-off views under build/views: GDS, abstract LEF, netlists, SPEF and Liberty models per corner, SDC per mode, pin order |
| `make audit` | the layout audit against the approved cell list, with counts by cell family |
| `make function` | sign-off checks of lock, design, bench, coverage and mutants |
| `make sram_capture_hold_bad`, `make audit_bad`, `make scan_shift_bad`, `make cells_bad` | each own check on its bad inputs in tests/cases |
| `make cell_count` | the RTL cell count at two and three lanes |
| `make picture` | the layout picture of the routed database |
| `python3 scripts/sram_read_access.py` | the SRAM read access decks in ngspice (runs/s01_sram_read_access.rst) |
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
timing-driven mode, which its checks do not need. It took 583 s in a
clean clone with an empty HOME on this machine at commit d5a5018. Later
commits change only this line and the first section of the integration
datasheet.
