# ============================================================================
# synth.tcl : synthesis of bmx onto the approved cells
# ============================================================================

yosys -import

set cells  $::env(CELL_LIB)
set sram   $::env(SRAM_LIB)
set output $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells and the SRAM are blackboxes with their Liberty pins
read_liberty -lib $cells
read_liberty -lib $sram

read_slang -f $::env(RTL_LIST) --top bmx
hierarchy -check -top bmx
setattr -set keep 1 t:$::env(SRAM)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# Arrays become registers before synthesis, so that no memory pass reshapes
# them and every flop keeps the name of its array element
hierarchy -top bmx
yosys proc -norom
flatten
memory_collect
memory_map
opt_clean

synth -top bmx -flatten -booth -run begin:fine
memory_map
opt -full

# Wide adds and compares get a Kogge-Stone carry network
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# Registers are named after the signal they hold. Nets are split to single
# bits first, so that each flop's output net carries the RTL register's name
# (an array element reads raddr_q[1][0], not bit 0 of raddr_q[1]).
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*_ t:\$_DLATCH*_
yosys rename -wire -suffix _reg t:\$_SDFF*_ t:\$_DFFE*_

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Enable flops would become the slower sedfxtp at scan replacement
dfflibmap -liberty $cells -dont_use *__edf*
opt_clean

# Delay-driven mapping. The target is below the 12.5 ns period to leave
# room for wires, derate, setup, clock-to-output and clock tree skew that
# ABC does not see. The stock scripts start with SAT sweeping (&fraig),
# which does not finish on wide multipliers. The script's dc2 keeps logic
# levels (-l), since without it the prefix adders of the RTL come out as
# carry chains (8.61 ns against 8.08 ns on the same RTL and target).
# Cells listed in SYNTH_DONT_USE stay out of the mapping: a222oi_1 rises in
# 0.5 ns at ss into about 5 fF and has no stronger size, so with a routed
# load it broke the 0.5 ns limit at 31 outputs in r08 despite a repeater
# beside each (runs/r09_slew.rst)
set weak {}
foreach cell $::env(SYNTH_DONT_USE) {
  lappend weak -dont_use $cell
}
abc -D $::env(ABC_DELAY) -script flow/synth.abc -constr flow/synth_abc.constr -liberty $cells {*}$weak
opt_clean

hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
setundef -zero
insbuf -buf sky130_fd_sc_hd__buf_2 A X
opt_clean -purge

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

check -assert -mapped -allow-tbuf
tee -o [file rootname $output].stat stat -liberty $cells -liberty $sram
write_verilog -noattr -noexpr -nohex -nodec $output
