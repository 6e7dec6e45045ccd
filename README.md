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

![Routed layout of run r17, release 2.2](runs/layout.png)

## Status

Release 2.3 is release 2.2 with ECO 1, made on release 2.2's routed
database. It adds the HELD flag and its interrupt (interface
specification, section 4.3) and mends the binner, whose reads during a
bin's first update after a clear returned the word from before the clear
(section 5.6). Trial 12 of its stage in run e02 (runs/e02_eco1_trial.rst)
at commit 348b3a6 gave SIGNOFF OPEN with 30 checks passing (equivalence,
bench, DRC, LVS, frozen and goals: 47 cells added, none moved), setup
+0.258 ns, hold +0.043 ns, slew open on the read data pins alone, and
every own check passed, `make slew_pins` among them. It is **not
declared**. Its release run r19 (runs/r19_signoff.rst), one `make
signoff` from a clean clone moved forward twice during the base's stages,
rebuilt release 2.2 equal to e02's, ran its sign-off (SIGNOFF OPEN, as
before) and laid ECO 1 out byte for byte as trial 12. It was stopped
before ECO 1's sign-off run and the own checks had ended, and `signoff
run --release` was not reached.

Release 2.2 is declared on run r17 (runs/r17_signoff.rst) at commit
32933a8, and is **not signed off**. One `make signoff` from a clean
checkout gave **SIGNOFF OPEN**, with electrical open on the slew of the
SRAM read data nets (416 pins at every corner, the macro's own edge), and
the SRAM reads at ss stay open, since the macro reads wrong values in its
circuit simulation. Run e02 rebuilt it with the same figures, and its
sign-off there now feeds the IR analysis only at the strap ends, where
the top joins the grid, and checks that no slew miss lies off the read
data nets (`make slew_pins`). runs/signoff.csv holds the figures that
e02 recorded and r19's sign-off run wrote again unchanged.

Releases 2.1 (r16) and 2.0 (r14) were declared with SIGNOFF OPEN, and
release 1.1 was signed off with SIGNOFF PASS on r12, with a 50% clock.
Open items are listed in signoff/pending, and each run in runs/.

## Targets

The table gives each target against run r17, whose figures e02 repeats,
and the IR drop from e02. Figures through a macro rest on the project's
own read simulation and the kit's typical views, so they are estimates.

| Target | Specification | r17 |
|---|---|---|
| Setup, `clk` 12.5 ns, ss with OCV | slack >= 0 | +0.258 ns (`u_basis`), met at every corner in both modes |
| SRAM read setup, ss, latest falling edge | at least +0.25 ns (release 2.2) | +0.305 ns (lane 1, part 1) |
| SRAM reads at ss | every read right | wrong in the macro's circuit simulation, open |
| Macros' high pulse, earliest falling edge | 3.0 ns floor, slack no worse than +0.191 ns | +0.219 ns at ss |
| Hold, both modes, every corner | slack >= 0 | +0.040 ns at ff (`apb_pwdata[24]`) |
| SRAM read capture hold, own check | at least 0.15 ns (0.30 ns aimed) | 0.358 / 0.545 / 0.604 ns at ss / tt / ff |
| Macro input hold at ff | no worse than +0.077 ns | +0.199 ns |
| Slew, capacitance, fanout | 0.5 ns and Liberty | slew open on 416 read data pins at every corner (worst 1.412 ns at ss), none elsewhere (`make slew_pins`) |
| Clock tree pins | 0.5 ns at every corner | worst 0.348 / 0.226 / 0.164 ns at ss / tt / ff |
| Clock-pin slew at tt | 150 ps | 135.2 ps |
| Port register skew | 0.5 ns in `func` | 0.423 ns at ss (0.470 ns in `shift` against 1.5) |
| Throughput at K = 16 | 76 cycles idle, 101.34 busy | 76, 101.33 mean (bench `test=workload`) |
| Die area | at most 5.80 mm2 | 5.734 mm2 |
| Cell count | about 35,000 (estimate) | 67,455 after synthesis at two lanes (plan, section 11.3) |
| Utilization over the L | 46% at the floorplan | 53.14% routed with taps |
| Static IR drop, fed at the strap ends | 3% per rail, shared with the top | 0.40% (7.25 mV, e02), 2.60% left to the top |
| Hold buffers | under 8% of cell area | 280, 0.165% |
| Approved cells, scan | every instance, eight chains within one | 404,798 instances, none off the list; chains of 1,258 and 1,259 |
| DRC, LVS, antenna, routing | clean | clean |
| Equivalence, bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 98.3% lines, 97.5% branches, 96.7% and 95% |
| Power at tt on the workload | reported | 132.0 mW (68.3 mW in the macros' typical view) |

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
| `make own_checks` | layout audit, scan shift, four-state, views, SRAM capture hold, read report and read data nets, clock report, slew off the read data nets, IR feed points |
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
HOME on this machine at commit f529ae2.
