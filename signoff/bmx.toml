# ============================================================================
# bmx.toml : sign-off configuration of the bmx block
# ============================================================================

include = "signoff/bmx.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ---------------------------------------------------------------- macros

# Run-time copy of the kit's LEF with antenna gate area on every input pin
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/bmx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bmx_shift.sdc"]

# ---------------------------------------------------------------- power

[power]
mode     = "func"
workload = "test=workload"
