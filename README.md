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

![Routed layout, run r08 (cells without taps and fill, macro outlines)](runs/layout.png)

## Status

The design is **not signed off**. Release 1.0 stands on run r08, the
release run: `make signoff` in a clean clone of commit 49a0bb9 with an empty
build folder, which built the layout to GDS with the ECO stage, ran the
whole sign-off command and the project's own checks (runs/r08_signoff.rst).
Its sign-off verdict is SIGNOFF FAIL with 26 checks passed. DRC, LVS,
antenna, routing, crossings, equivalence, the rtl check, gate simulation,
setup at every corner in both modes, functional hold, clocks, IR and the
goals pass. Hold in scan shift, slew and two SRAM read data pins'
capacitance fail, and the layout audit finds 49 clock tree dummy loads of a
cell that the approved list removes. Every miss stands in signoff/pending
with its figure and cause. The RTL is frozen at commit 784e27f (the plan,
section 13).

The clone's ECO script was brought to commit c01dcbc before that stage
began. The ECO stage ran its first round and was stopped in its second for
time. The stage had written the first round's database as its output,
which was put back, and `make signoff` was started again and went on from
fill (runs/r08_signoff.rst gives the details). Commits after 49a0bb9 change
CI's placement mode, the tree stage's cell list (the audit miss above),
the view read-back (it stopped on the gated `scan_out` ports and was run
again by hand), the picture script and the documents. The release figures
come from the r08 database.

## Release 1.0

Release 1.0 is declared with the commit that adds this section, with run
r08 as its layout and views (`make views` builds them under build/views),
and it is not signed off. `signoff run signoff/bmx.toml --release` on the
r08 database gave SIGNOFF FAIL with the release bars: 26 checks passed,
and slack, electrical and record failed. The record check failed because
the figures had moved since r06, and they were recorded again on r08. The
rows that remain open are listed below with their best figures and
causes.

| Row | Best figure | Cause |
|---|---|---|
| Hold in scan shift | -0.080 ns at ff, -0.047 ns at tt (APB to core paths) | hold repair reads the functional constraints, where these paths are asynchronous; fix: hold repair with the shift constraints |
| Slew at ss | 100 pins over 0.5 ns in func (407 in r06), worst 0.693 ns | repeaters placed on estimates route longer than estimated; the ECO's second round was stopped for time |
| SRAM read data pin load | 2 pins at 44.3 and 39.6 fF against 27.6 fF | long read data wires in lane 1, not repaired |
| Approved cells | 49 `clkinv_16` dummy loads in the clock tree | the tree stage freed every clock-class cell; fixed in flow/cts.tcl for the next build |
| SRAM address pin slew (kit limit 40 ps) | 44.7 ps at ss, 27.8 ps at tt, 20.5 ps at ff | the macro's pin load against the fastest approved inverter, after three attempts |
| SRAM read access at ss | 6.7 to 6.9 ns after the falling edge against 6.25 ns (estimate) | the macro's word line and sense timing; fix designed (3.5 ns high phase), not built |
| Surviving mutants | 29 of 30 and 19 of 20 caught | the two survivors are equivalent at the ports |

## Targets

The table gives each target against its figure in run r08, unless another
run is named. Timing through a macro rests on the typical-only SRAM model,
so those figures are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss 100 C with OCV | 12.5 ns, setup slack >= 0 | +0.040 ns in `func` at ss, met at every corner in both modes | r08 sign-off |
| Hold, both modes, every corner | slack >= 0 | met in `func` (+0.050 ns at ff); -0.080 ns in `shift` at ff on 13 APB-to-core endpoints, -0.047 ns at tt | r08 sign-off |
| Slew, capacitance, fanout | Liberty and SDC (0.5 ns) | 100 pins over 0.5 ns at ss in `func` (worst 0.693 ns), 102 in `shift`; 2 SRAM `dout1` pins over their 27.56 fF | r08 sign-off |
| Clock-pin slew at typical | 150 ps | 115.8 ps | r08 sign-off |
| Port register skew | the sign-off limit (0.5 ns in `func`) | 0.415 ns at ss in `func` on 164 port registers (0.568 ns in r06) | r08 sign-off |
| Throughput at K = 16, solver idle | 76 cycles | 76 | bench `test=workload` |
| Throughput at K = 16, solver busy | 101.34 cycles | 101.33 mean | bench `test=workload` |
| Die area | at most 5.80 mm2 | 5.734 mm2 (2,834 x 2,024 um box), 4.199 mm2 of core in the L | r08 sign-off |
| Cell count | about 35,000 (estimate); about 67,000 planned after correction (plan, section 11.3) | 67,131 cells after synthesis at two lanes | r08 |
| Utilization over the L | 46% at the floorplan | 46.1% at the floorplan, 53.08% routed with taps | r08, `make audit` |
| Static IR drop | 3% per rail | 0.05% (0.90 mV) with every met5 strap fed (estimate) | r08 sign-off |
| Hold buffers | under 8% of cell area | 399 buffers, 0.236% | r08, `make audit` |
| Approved cells only | every routed instance | 49 of 405,180 instances off the list (`clkinv_16` dummy loads) | r08, `make audit` |
| Scan | eight chains within one | 8 chains of 1,258 and 1,259 flops, each delay equal to its flop count | r08, `make scan_shift` |
| SRAM read capture hold | at least 0.15 ns | 0.566 ns worst margin at ss, 0.734 ns at tt, 0.810 ns at ff | r08, `make sram_capture_hold` |
| Antenna, routing | clean | clean | r08 sign-off |
| DRC, LVS | clean | DRC clean (density not checked, the macros are black boxes), LVS clean | r08 sign-off |
| RTL against the layout | equivalent | equiv, rtl and gate simulation pass (one register listed as retimed by synthesis) | r08 sign-off |
| Testbench | every run passes | 12 of 12, and all on the final netlist | r08 sign-off |
| Coverage | 90% lines and branches | 98.3% lines, 97.5% branches | r08 sign-off |
| Mutants | 85% and 70% | 96.7% (29 of 30), 95% (19 of 20) | r08 sign-off |
| Power | reported | 131.0 mW (68.4 mW of it in the macros, estimate) | r08 sign-off |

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
timing-driven mode, which its checks do not need. It took under 10 minutes (573 s) in a clean clone with an empty HOME on this machine at commit a9ab308, and 663 s at commit 9c9a9eb with other runs loading the machine.
