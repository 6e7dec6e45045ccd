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

![Routed layout, run r06 (cells without taps and fill, macro outlines)](runs/layout.png)

## Status

The design is **not signed off**. The flow runs from the RTL to a routed,
filled GDS, and the whole sign-off command has run on it in both modes
and at every corner (run r06, SIGNOFF FAIL with 24 checks passed). DRC,
LVS, antenna, hold, crossings, equivalence and gate simulation pass.
Setup misses by 0.436 ns on six endpoints, and slew, clock-pin slew,
port skew and the rtl check fail. The RTL is frozen at commit 784e27f
(the plan, section 13). Every miss is listed in signoff/pending with its
figure and cause, and runs/r06_signoff.rst gives the tool's lines.

The table gives each target against its latest figure. The layout and
timing figures come from run r06: `make gds` on commit dc060d1 and the
whole `signoff run` on its result. Timing through a macro rests on the
typical-only SRAM model, so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss 100 C with OCV, `func` | 12.5 ns, setup slack >= 0 | -0.436 ns on 6 endpoints (lane add), TNS -0.97 ns | r06 sign-off |
| Hold, both modes, every corner | slack >= 0 | met | r06 sign-off |
| Recovery and removal | slack >= 0 | met after the shift SDC dropped the hold bound on `rst_n` into the bridge's reset synchronizer (-0.300 ns before) | r06, r06b timing |
| Slew, capacitance, fanout | Liberty and SDC (0.5 ns) | 407 pins over 0.5 ns at ss (worst 1.063 ns); capacitance and fanout met | r06 sign-off |
| Clock-pin slew at typical | 150 ps | 357 ps on 112 of 10,088 register clock pins | r06 sign-off |
| Port register skew | 300 ps or 2% of the mean | 0.568 ns on 2 of 173 port registers (scan chain ends) | r06 sign-off |
| Throughput at K = 16, solver idle | 51 cycles | 76 (two lanes; the goal assumes three) | bench `test=workload` |
| Throughput at K = 16, solver busy | 68 cycles | 101.33 mean, 102 longest | bench `test=workload` |
| Cell count | about 35,000 | 66,501 after synthesis (two lanes) | r06 |
| Utilization over the L | 46% at the floorplan | 46.07% at the floorplan, 51.95% routed with taps | r06, `make audit` |
| Outline | L, box about 1.4:1 | 2,834 x 2,024 um box (5.73 mm2), 4.199 mm2 of core in the L | r06 |
| Static IR drop | 3% per rail | met (estimate, 8 mW per macro) | r06 sign-off |
| Hold buffers | under 8% of cell area | 87 buffers, 0.054% | r06, `make audit` |
| Approved cells only | every routed instance | 404,035 instances on the list (7 macros exempt) | r06, `make audit` |
| Scan | eight chains within one | 8 chains of 1,260 and 1,261 flops, delay equal to flop count | r06, `make scan_shift` |
| Antenna, routing | clean | clean (two rounds of diodes after routing) | r06 sign-off |
| DRC, LVS | clean | DRC clean (density not checked, the macros are black boxes), LVS clean | r06 sign-off |
| RTL against the layout | equivalent | equiv and gate simulation pass; the rtl check fails (1,008 register next states, unmatched registers) | r06 sign-off |
| Testbench | every run passes | 12 of 12, and all on the final netlist | r06 sign-off |
| Coverage | 90% lines and branches | 98.3% lines, 97.5% branches | r06 sign-off |
| Mutants | 85% and 70% | 96.7% (29 of 30), 95% (19 of 20) | r06 sign-off |

Open items stand in signoff/pending. The throughput goals are missed
because `LANES` is 2, chosen for the cell count (runs/r01). The surviving
mutants and their reasons are in runs/f01_function.rst. The SRAM read at
the slow corner rests on the typical-only model and is an open design
item.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and the case generator |
| tests/ | generated cases, bad inputs for the own checks, the four-state reset check |
| constraints/ | SDC of the `func` and `shift` modes, and the flow's SDC |
| flow/ | synthesis, floorplan, grid, placement, scan, clock tree, routing and stream scripts |
| scripts/ | approved cell list, floorplan check, layout audit, scan shift simulation, review figures |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | plan and specification, interface, design review table |
| runs/ | run table, run records and the layout picture |

## Tools

The build needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, GNU make, the sky130A PDK under
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`, the
OpenROAD flow scripts' sky130hd layer map under `$FLOW_HOME` (read at
run time for the GDS), and the `signoff` command, which is the project's
sign-off.

## Commands

| Command | What it does |
|---|---|
| `make gds` | synthesis to the routed, filled GDS, one database per stage |
| `make signoff` | `make gds`, then the whole sign-off run and the own checks (layout audit, scan shift, four-state) |
| `make function` | sign-off checks of lock, design, bench, coverage and mutants |
| `make review_figures` | the design review's layout figures, after `make signoff` |
| `make cell_count` | the RTL cell count at two and three lanes |
| `make picture` | the layout picture of the routed database |
| `tb/run.sh` | the testbench runs without the sign-off command |

`make signoff` takes about three hours on this machine kind, so it runs
outside CI. The test command, which CI runs, is:

```
make ci
```

It runs the model's self-tests, the four-state check, the scan shift
script on its bad input, `make function` (bench, coverage and mutants),
the flow through global placement and scan stitching with its
constraint, macro, supply, floorplan and chain checks, and
`signoff run --early` on the stitched database. It took 40 minutes in a clean clone on this machine at commit 588ed16,
and has not been timed since the stitching and scan checks joined it.
