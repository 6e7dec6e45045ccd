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
    "seconds": 40,
    "plusargs": ["+test=smoke"]
  },
  "spec": "doc/plan.rst",
  "model": "model/bmx_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/bmx_func.sdc"]},
  "goal": {"figure": "bench_sample_cycles", "claimed": 51},
  "lineage": {"kind": "own", "documents": []}
}
