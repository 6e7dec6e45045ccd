# bmx ECO 1: sign-off limits of the specification, equal to the base block's

kind = "block"
kit  = "sky130hd"

# planned size is about 35,000 cells; this is the ceiling, twice that
cells = 70000

[limits]
ir_drop_pct = 3.0

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = "apb_pclk"
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.5]

# ---------------------------------------------------------------- ports, functional mode

# stream from the capture memory controller, which abuts the notch
[[timing.port]]
name      = ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tlast", "s_axis_tready"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 5.0]
load_ff   = 10.0

# APB from the bridge across the die
[[timing.port]]
name      = ["apb_paddr*", "apb_psel", "apb_penable", "apb_pwrite", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 6.0]

# ---------------------------------------------------------------- every port, every mode

# tester budgets in scan shift, and any port not named above
[[timing.port]]
name       = "*"
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 50.0

# ---------------------------------------------------------------- throughput

# cycles per sample at 16 terms on two lanes (LANES = 2, set by the cell count):
# 152 updates over two lanes with the solver idle, and four thirds of that
# while the solver takes every fourth tile cycle
[[goal]]
figure = "bench_sample_cycles"
max    = 76

[[goal]]
figure = "bench_solve_sample_cycles"
max    = 101.34

# ---------------------------------------------------------------- outline

# L-shaped die at the frozen floorplan's 46% utilization: bounding box of
# 2,834 x 2,024 um, with 1% for row and track snapping
[[goal]]
figure = "die_area_um2"
max    = 5.80e6
