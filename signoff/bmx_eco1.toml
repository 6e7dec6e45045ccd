# ============================================================================
# bmx_eco1.toml : sign-off configuration of bmx with ECO 1
# ============================================================================

include = ["signoff/bmx_eco1.limits.toml", "signoff/bmx_power_sources.toml"]
design  = "design_eco1.json"
patience = 4

# The ECO's routed database by default; another build folder for trial runs
[vars]
flow = "build/eco1/flow"
base = "build/flow"

# Synthesis of the patched RTL, which equivalence proves the ECO netlist against
[files]
synth = "$flow/1_synth.v"
odb   = "$flow/6_final.odb"
gds   = "$flow/6_final.gds"

# ---------------------------------------------------------------- frozen

# Release 2.2's routed database of the same build. Filler is not compared,
# so the filler that the new cells replace is not named.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["eco1_*"]
reason = "the ECO's new cells, and the flip-flops among them as new sinks of the leaf clock buffers of the register unit and the binner"

# ECO 1's own targets: no base cell moved or removed, and 46 new cells (25
# gates and two scan flip-flops of the HELD flag, 15 gates and two scan
# flip-flops of the binner mend, and two scan link buffers); on the
# mended base the stage's slew round finds no net to mend. The command
# does not count antenna diodes as cells.
[[goal]]
figure = "cells_added"
min    = 46
max    = 46

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ---------------------------------------------------------------- macros

# Run-time copy of the kit's LEF with antenna gate area on every input pin,
# and a timing view per corner: the kit's typical view with its read arcs
# and clock pulse width from the project's own read simulation
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib  = { ss_100C_1v60 = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib", tt_025C_1v80 = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib", ff_n40C_1v95 = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib" }

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/bmx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bmx_shift.sdc"]

# ---------------------------------------------------------------- power

# The supplies are fed at the two ends of each met5 strap alone, where the
# top's grid can join them (signoff/bmx_power_sources.toml)
[power]
mode     = "func"
workload = "test=workload"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement; scan_in and scan_out are declared in the RTL, with scan_out tied low there"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "a lockup latch where a scan chain passes from the APB clock to the core clock"

# ---------------------------------------------------------------- macro pins

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*"]
reason = "the SRAM's own 40 ps slew limit on its address pins is met by no approved cell at ss; each pin is driven by a buf_8 and a pair of clkinv_8 of its own and is held to the SDC's limit"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, the bridge starts a transfer in its setup phase, and no register holds write data bits 31:28"

# ---------------------------------------------------------------- synthesis

[[retimed]]
registers = ["u_sched.walk_last"]
reason    = "synthesis makes a table of LAST_CYCLE and merges the u_basis.cur_k register into its read port, so seven new flops hold the looked-up word that walk_last compares; synth -nordff keeps the register in place (runs/r07_rtl_names.rst)"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.req_reg", "u_regs.ack_reg"]
reason = "request and acknowledge levels of the APB bridge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_apb_bridge.u_core_reset_sync.stage1_reg", "u_apb_bridge.u_core_reset_sync.stage2_reg"]
modes  = ["func"]
reason = "the bridge takes the core reset from the pin through its own synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.req_addr*", "u_apb_bridge.req_wdata*", "u_apb_bridge.req_write_reg"]
reason = "address, data and write flag are held from the request until the acknowledge, and the core loads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_rdata*", "u_regs.ack_err_reg"]
reason = "read data and error are held from the acknowledge until the next request, and the bridge loads them only after the synchronized acknowledge"
