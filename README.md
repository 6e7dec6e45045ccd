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

![Routed layout, run r09 (cells without taps and fill, macro outlines)](runs/layout.png)

## Status

The design is **not signed off**. Release 1.0 stands on run r08
(runs/r08_signoff.rst), whose layout and views are the released ones.

The latest run is r09 (runs/r09_signoff.rst): `make signoff` in a clean
clone of commit b8ae6ec built every stage up to detailed routing, with
hold repair between the two clocks as scan shift times them, synthesis
without `a222oi_1`, own drivers for far macro clock pins and the tester's
load on `s_axis_tready`. Its ECO stage ended every route with 1,873
routing markers, also with the clean-up of commits 31851c9 and 07f8e5b,
because resized cells were legalized over other cells' pin access. The
detailed-routing database was therefore filled, streamed and signed off by
hand without the ECO stage. That sign-off gave SIGNOFF FAIL with 28 checks
passed. Setup and hold are met in both modes at every corner (+0.022 ns
setup at ss, +0.011 ns hold at ff), and DRC, LVS, routing, antenna,
crossings, equivalence, the rtl check, gate simulation, clocks, IR, power
and the goals pass. Electrical is open under signoff/pending (478 slew
misses at ss and 3 capacitance misses), and the record check failed since
the wire length had moved by 9.9%, after which the figures were recorded
again on r09. The layout audit, scan shift and SRAM capture hold pass on
r09. The RTL is frozen at commit 784e27f (the plan, section 13).

The flow now runs no ECO round (`ECO_ROUNDS` = 0 in the Makefile), so the
stage passes the routed database through and `make signoff` builds the
layout that r09 signed off. That setting was tried on r09's routed
database as a stage of its own (0 antenna violations, no routing change),
but `make signoff` has not been run as one command with it.

The slew misses come from global routing. The placer packs lane 1's logic
into the hub beside lane 0's, and leaves the band above lane 1's tiles
almost empty (see the picture), so about 450 nets are detoured around the
neck between the hub and lane 1, by up to 5 mm. The fix belongs to
placement and has not been built.

## Open rows

The rows below are open, each with its best figure and its cause, and
each stands in signoff/pending.

| Row | Best figure | Cause |
|---|---|---|
| Slew at ss | 100 pins over 0.5 ns in r08 after its ECO; 478 in r09 without ECO, worst 2.874 ns | global routing detours nets around the crowded neck between the hub and lane 1; the r09 ECO stage did not route clean |
| Capacitance | 2 SRAM read data pins in r08; 3 pins in r09 (two on detoured nets, one read data pin at 35.96 fF against 27.56) | the ECO stage's pin buffer, which cleared the r08 pins in a trial, is not in r09's layout |
| SRAM address pin slew (kit limit 40 ps) | 44.7 ps at ss in r08, 46.2 ps in r09, under 30 ps at tt and ff | the macro's pin load against the fastest approved inverter, after three attempts |
| SRAM read access at ss | 6.7 to 6.9 ns after the falling edge against 6.25 ns (estimate) | the macro's word line and sense timing; fix designed (3.5 ns high phase), not built |
| Surviving mutants | 29 of 30 and 19 of 20 caught | the two survivors are equivalent at the ports |

Closed since r08: hold in scan shift (-0.080 ns in r08, met in r09), the
approved-cell audit (49 `clkinv_16` in r08, none in r09), and clock-tree
slew at ss (15 pins in r08, none in r09).

## Targets

The table gives each target against its figure in run r09, signed off
without its ECO stage, unless another run is named. Timing through a
macro rests on the typical-only SRAM model, so those figures are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, ss 100 C with OCV | 12.5 ns, setup slack >= 0 | +0.022 ns in `func` at ss, met at every corner in both modes | r09 sign-off |
| Hold, both modes, every corner | slack >= 0 | +0.011 ns at ff (both modes), +0.072 ns at tt | r09 sign-off |
| Slew, capacitance, fanout | Liberty and SDC (0.5 ns) | 478 pins over 0.5 ns at ss (worst 2.874 ns), 92 at tt, 32 at ff; 3 pins over their capacitance; 100 slew misses in r08 after its ECO | r09 sign-off |
| Clock-pin slew at typical | 150 ps | 128.6 ps | r09 sign-off |
| Port register skew | the sign-off limit (0.5 ns in `func`) | 0.420 ns at ss in `func` | r09 sign-off |
| Throughput at K = 16, solver idle | 76 cycles | 76 | bench `test=workload` |
| Throughput at K = 16, solver busy | 101.34 cycles | 101.33 mean | bench `test=workload` |
| Die area | at most 5.80 mm2 | 5.734 mm2 (2,834 x 2,024 um box), 4.199 mm2 of core in the L | r09 sign-off |
| Cell count | about 35,000 (estimate); about 67,000 planned after correction (plan, section 11.3) | 67,455 cells after synthesis at two lanes | r09 |
| Utilization over the L | 46% at the floorplan | 46.1% at the floorplan, 52.98% routed with taps | r09 audit |
| Static IR drop | 3% per rail | 0.05% (0.90 mV) with every met5 strap fed (estimate) | r09 sign-off |
| Hold buffers | under 8% of cell area | 204 buffers, 0.121% | r09 audit |
| Approved cells only | every routed instance | 402,744 instances, none off the list | r09 audit |
| Scan | eight chains within one | 8 chains of 1,258 and 1,259 flops, each delay equal to its flop count | r09 scan shift |
| SRAM read capture hold | at least 0.15 ns | 0.593 ns worst margin at ss, 0.747 ns at tt, 0.827 ns at ff | r09 capture hold check |
| Antenna, routing | clean | clean | r09 sign-off |
| DRC, LVS | clean | DRC clean (density not checked, the macros are black boxes), LVS clean | r09 sign-off |
| RTL against the layout | equivalent | equiv, rtl and gate simulation pass (one register listed as retimed by synthesis) | r09 sign-off |
| Testbench | every run passes | 12 of 12, and all on the final netlist | r09 sign-off |
| Coverage | 90% lines and branches | 98.3% lines, 97.5% branches | r09 sign-off |
| Mutants | 85% and 70% | 96.7% (29 of 30), 95% (19 of 20) | r09 sign-off |
| Power | reported | 131.1 mW (68.4 mW of it in the macros, estimate) | r09 sign-off |

The own checks of r09 ran by hand with the flow's scripts on the
database that was signed off, since their make targets read the flow's
own folder (runs/r09_signoff.rst, section 5).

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
timing-driven mode, which its checks do not need. It took 600 s in a clean clone with an empty HOME on this machine at commit d735edb (538 s at 4976601), with other runs loading the machine.
