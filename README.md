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

![Routed layout, run r10 (cells without taps and fill, macro outlines)](runs/layout.png)

## Status

The design is **not signed off**. Release 1.0 stands on run r08
(runs/r08_signoff.rst), whose layout and views are the released ones.

The latest run is r10 (runs/r10_signoff.rst): `make signoff` in a clean
clone of commit ed5c687, whose ECO stage and later stages ran on commit
4d0834d (the run record says how). It places at a target density of 0.50
(runs/r10_placement_density.rst) and its ECO stage routes the whole
design again after repair on the extracted parasitics. The sign-off gave
SIGNOFF FAIL with 29 checks passed and electrical the only one failed.
Setup and hold are met in both modes at every corner (+0.156 ns setup,
+0.017 ns hold), no pin is over its capacitance limit, and DRC, LVS,
routing, antenna, crossings, equivalence, the rtl check, gate simulation,
clocks, IR, power, the goals and the record pass. Electrical failed on
74 slew misses at ss (none at tt or ff), which the pending list holds
open, and on a pending capacitance row of r09 under which nothing failed
any more. With that row removed, `signoff run --only electrical` on the
same layout gives electrical OPEN (SIGNOFF PARTIAL for that class alone). The RTL is frozen at commit 784e27f
(the plan, section 13).

From r09 to r10 the slew misses at ss fell from 478 to 74 (worst 2.874
to 0.812 ns), and those at tt and ff from 92 and 32 to none. The lower
placement density let the placer use the band above lane 1's tiles, so
global routing needed 17 extra rip-up iterations instead of 33 and
detoured 300 nets by up to 2.2 mm instead of 459 by up to 5.0 mm; 130
misses were left before the ECO. The ECO stage then works for the first
time since r08: rerouting only the edited nets had left 1,873 markers in
r09, from wires of untouched nets over resized cells, and routing the
whole design again on the global routes ends clean (0 markers, 0 antenna
violations).

## Open rows

The rows below are open, each with its best figure and its cause, and
each stands in signoff/pending.

| Row | Best figure | Cause |
|---|---|---|
| Slew at ss | 74 pins over 0.5 ns in r10, worst 0.812 ns; none at tt or ff | long nets that repair judges on its own estimate of the wire: a second ECO round tried on r10's ECO database left the same 74 pins while its repair reported none left; buffering on the extracted wire is not built |
| SRAM address pin slew (kit limit 40 ps) | 44.7 ps at ss in r08, 46.4 ps in r10 (49 of 112 pins over), under 30 ps at tt and ff | the macro's pin load against the fastest approved inverter, after three attempts |
| SRAM read access at ss | 6.7 to 6.9 ns after the falling edge against 6.25 ns (estimate) | the macro's word line and sense timing; fix designed (3.5 ns high phase), not built |
| Surviving mutants | 29 of 30 and 19 of 20 caught | the two survivors are equivalent at the ports |

Closed since r09: capacitance (3 pins in r09, none in r10). Closed
since r08: hold in scan shift, the approved-cell audit and clock-tree
slew at ss.

## Targets

The table gives each target against its figure in run r10, unless
another run is named. Timing through a macro rests on the typical-only
SRAM model, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss 100 C with OCV | 12.5 ns, setup slack >= 0 | +0.156 ns, met at every corner in both modes | r10 sign-off |
| Hold, both modes, every corner | slack >= 0 | +0.017 ns at ff (both modes), +0.075 ns at tt | r10 sign-off |
| Slew, capacitance, fanout | Liberty and SDC (0.5 ns) | 74 pins over 0.5 ns at ss (worst 0.812 ns), none at tt or ff; no pin over its capacitance | r10 sign-off |
| Clock-pin slew at typical | 150 ps | 123.3 ps | r10 sign-off |
| Port register skew | the sign-off limit (0.5 ns in `func`) | 0.240 ns at ss in `func` (0.360 ns in `shift` against 1.5) | r10 sign-off |
| Throughput at K = 16, solver idle | 76 cycles | 76 | bench `test=workload` |
| Throughput at K = 16, solver busy | 101.34 cycles | 101.33 mean | bench `test=workload` |
| Die area | at most 5.80 mm2 | 5.734 mm2 (2,834 x 2,024 um box), 4.199 mm2 of core in the L | r10 sign-off |
| Cell count | about 35,000 (estimate); about 67,000 planned after correction (plan, section 11.3) | 67,455 cells after synthesis at two lanes | r10 sign-off |
| Utilization over the L | 46% at the floorplan | 46.1% at the floorplan, 53.15% routed with taps | r10 audit |
| Static IR drop | 3% per rail | 0.05% (0.90 mV) with every met5 strap fed (estimate) | r10 sign-off |
| Hold buffers | under 8% of cell area | 147 buffers, 0.087% | r10 audit |
| Approved cells only | every routed instance | 406,350 instances, none off the list | r10 audit |
| Scan | eight chains within one | 8 chains of 1,258 and 1,259 flops, each delay equal to its flop count | r10 scan shift |
| SRAM read capture hold | at least 0.15 ns | 0.627 ns worst margin at ss, 0.761 ns at tt, 0.831 ns at ff | r10 capture hold check |
| Antenna, routing | clean | clean | r10 sign-off |
| DRC, LVS | clean | DRC clean (density not checked, the macros are black boxes), LVS clean | r10 sign-off |
| RTL against the layout | equivalent | equiv, rtl and gate simulation pass (one register listed as retimed by synthesis) | r10 sign-off |
| Testbench | every run passes | 12 of 12, and all on the final netlist | r10 sign-off |
| Coverage | 90% lines and branches | 98.3% lines, 97.5% branches | r10 sign-off |
| Mutants | 85% and 70% | 96.7% (29 of 30), 95% (19 of 20) | r10 sign-off |
| Power | reported | 132.7 mW at tt on the workload (estimate: the macros count only what their typical view states) | r10 sign-off |

The own checks of r10 ran as part of `make signoff` on the signed-off
database (runs/r10_signoff.rst, section 5).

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
| `make gds` | synthesis to the routed, filled GDS, one database per stage, with the ECO stage on the routed database |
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
timing-driven mode, which its checks do not need. It took 567 s in a clean clone with an empty HOME on this machine at commit cf243e9 (1,216 s at ed5c687 at a lowered priority while run r10 used twelve cores; later commits change only documents and the pending list).
