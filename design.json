{
  "top": "bmx",
  "files": [
    "rtl/bmx_pkg.sv",
    "rtl/bmx_sram.sv",
    "rtl/bmx_tile.sv",
    "rtl/bmx_clock_gate.sv",
    "rtl/bmx_sync.sv",
    "rtl/bmx_reset_sync.sv",
    "rtl/bmx_stream_in.sv",
    "rtl/bmx_cordic.sv",
    "rtl/bmx_basis.sv",
    "rtl/bmx_sched.sv",
    "rtl/bmx_lane.sv",
    "rtl/bmx_binner.sv",
    "rtl/bmx_solver.sv",
    "rtl/bmx_regs.sv",
    "rtl/bmx_apb_bridge.sv",
    "rtl/bmx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "apb_pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "bmx_tb",
    "files": ["tb/bmx_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=cases +case=k16_auto,k2_held,k7_custom,chain_stress,solve_wait +seed=11",
      "+test=cases +case=back_to_back,singular,pa_recover +seed=12",
      "+test=cases +case=length +seed=13",
      "+test=cases +case=binner +seed=14 +apb_period_ps=20300",
      "+test=reset_core +seed=21",
      "+test=reset_apb +seed=22 +apb_period_ps=20400",
      "+test=reset_both +seed=23 +apb_period_ps=19700",
      "+test=pacing_k2 +seed=31",
      "+test=pacing_k4 +seed=32 +apb_period_ps=20200",
      "+test=bin_clear +seed=41",
      "+test=ordering +seed=51"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bmx_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/bmx_func.sdc"]},
  "goal": {"figure": "bench_sample_cycles", "claimed": 76},
  "lineage": {"kind": "own", "documents": []}
}
