# ============================================================================
# synth.ys : synthesis of bmx onto the approved cells
# ============================================================================

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells and the SRAM are blackboxes with their Liberty pins
read_liberty -lib build/cells/approved_ss_100C_1v60.lib
read_liberty -lib build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

read_slang -f build/flow/rtl.f --top bmx
hierarchy -check -top bmx
setattr -set keep 1 t:sky130_sram_1kbyte_1rw1r_32x256_8

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top bmx -flatten -booth -run begin:fine
memory_map
opt -full

# Wide adds and compares get a Kogge-Stone carry network
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# Registers are named after the signal they hold
rename -wire -suffix _reg t:$_*DFF*_ t:$_DLATCH*_
rename -wire -suffix _reg t:$_SDFF*_ t:$_DFFE*_

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Enable flops would become the slower sedfxtp at scan replacement
dfflibmap -liberty build/cells/approved_ss_100C_1v60.lib -dont_use *__edf*
opt_clean

# Delay-driven mapping. The target is 9 ns, not the 12.5 ns period, to
# leave room for wires, derate, setup and clock-to-output that ABC does not
# see. The stock scripts start with SAT sweeping (&fraig), which does not
# finish on wide multipliers.
abc -D 9000 -script flow/synth.abc -constr flow/synth_abc.constr -liberty build/cells/approved_ss_100C_1v60.lib
opt_clean

hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
setundef -zero
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

check -assert -mapped -allow-tbuf
tee -o build/flow/1_synth.stat stat -liberty build/cells/approved_ss_100C_1v60.lib -liberty build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
write_verilog -noattr -noexpr -nohex -nodec build/flow/1_synth.v
