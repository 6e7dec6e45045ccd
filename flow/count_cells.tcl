# ============================================================================
# count_cells.tcl : cell count of the RTL at a given lane count
# ============================================================================

# The count that sets LANES: generic synthesis with area mapping, so that it
# does not depend on the flow's timing settings.
set lanes  $::env(LANES)
set cells  $::env(CELL_LIB)
set output $::env(OUTPUT)
set files  [split [string trim [exec cat $::env(RTL_LIST)]]]

yosys read_liberty -lib $cells
yosys read_verilog -lib flow/sram_blackbox.v
yosys read_slang {*}$files --top bmx -G LANES=$lanes
yosys hierarchy -check -top bmx
yosys synth -top bmx -booth
yosys dfflibmap -liberty $cells
yosys abc -D 12500 -liberty $cells
yosys opt_clean
yosys tee -o $output stat -liberty $cells
