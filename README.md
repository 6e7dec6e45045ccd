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

![Placed layout, run r04](runs/layout.png)

## Status

The design is **not signed off**. The RTL, the reference model, the
testbench, the constraints and the flow through detailed placement exist.
The clock tree, scan stitching, routing, GDS and a whole sign-off run do
not exist yet. RTL freeze has not been declared.

The table gives each target against its latest figure. The bench and
coverage figures come from `make function` on commit 52d30a6, the mutant
figures from the mutants check on commit 1f377f1, and the layout
figures from run r04 (`make place` on commit 1f377f1). Timing figures are
placement estimates with ideal clocks on the typical-only SRAM model, so
they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss 100 C with OCV, `func` | 12.5 ns, slack >= 0 | WNS -0.494 ns, TNS -1.10 ns at placement | r04 |
| Hold at ff | slack >= 0 | not run (no clock tree) | |
| Throughput at K = 16, solver idle | 51 cycles | 76 (two lanes; the goal assumes three) | bench `test=workload` |
| Throughput at K = 16, solver busy | 68 cycles | 101.33 mean, 102 longest | bench `test=workload` |
| Cell count | about 35,000 | 50,732 RTL count, 65,228 after synthesis | r01, r04 |
| Utilization over the L | 46% at the floorplan | 46.01% (50.22% placed) | r04 |
| Outline | L, box about 1.4:1 | 2,834 x 2,024 um, 4.20 mm2 of core | r04 |
| Static IR drop | 3% per rail | not run | |
| Hold buffers | under 8% of cell area | not run | |
| Approved cells only | every routed instance | not run (list binds synthesis and placement) | |
| Scan | eight chains within one | scan flops in place, chains not stitched | r04 |
| Testbench | every run passes | 12 of 12 | `make function` |
| Coverage | 90% lines and branches | 98.3% lines, 97.5% branches | `make function` |
| Mutants | 85% and 70% | 93% (28 of 30), 95% (19 of 20) | `make function`, runs/f01 |

Open items stand in signoff/pending. The throughput goals are missed
because `LANES` is 2, chosen for the cell count (runs/r01). The surviving
mutants and their reasons are in runs/f01_function.rst. The SRAM read at
the slow corner and the SRAM pins' slew limit are open design items.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file |
| tb/ | self-checking top-level testbench |
| model/ | Python reference model and the case generator |
| tests/ | generated cases, a bad kit input, the four-state reset check |
| constraints/ | SDC of the `func` and `shift` modes |
| flow/ | synthesis, floorplan, grid, placement and check scripts |
| scripts/ | approved cell list and floorplan check |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | plan and specification, interface, design review table |
| runs/ | run table, run records and the layout picture |

## Tools

The build needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, GNU make, the sky130A PDK under
`$PDK_ROOT` with `sky130_fd_sc_hd` and `sky130_sram_macros`, and the
`signoff` command, which is the project's sign-off.

## Commands

| Command | What it does |
|---|---|
| `make place` | synthesis to detailed placement, one database per stage |
| `make function` | sign-off checks of lock, design, bench, coverage and mutants |
| `make cell_count` | the RTL cell count at two and three lanes |
| `make picture` | the layout picture of the placed database |
| `tests/fourstate/run.sh` | four-state reset check in Icarus |
| `tb/run.sh` | the testbench runs without the sign-off command |

The test command, which CI runs, is:

```
make ci
```

It runs the model's self-tests, the four-state check, `make function`,
the flow through global placement with its constraint, macro, supply and
floorplan checks, and `signoff run --early` on the placed database. It
took 40 minutes in a clean clone on this machine.
