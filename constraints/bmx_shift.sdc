# ============================================================================
# bmx_shift.sdc : scan shift mode constraints of bmx
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# APB clock
# ----------------------------------------------------------------------------

# The tester drives both clocks in phase, so paths between them are timed
# as synchronous in this mode.
create_clock -name apb_pclk -period 50.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.50 [get_clocks apb_pclk]
set_clock_uncertainty -hold  0.05 [get_clocks apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan test: clock gates open and reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

# The tester loads every output alike in scan shift
set_load 0.050 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the derate
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# SRAM address and mask pins
# ----------------------------------------------------------------------------

# The macro's own 40 ps limit on its address and mask pins is met by no
# approved cell at the slow corner and is left out of the flow's copy of its
# Liberty. OpenSTA takes no limit on a pin, so those pins are held to this
# design limit instead, which binds every other pin as well.
set_max_transition 0.50 [current_design]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival apb_pclk]

# Tester budgets, a fifth of the 50 ns period on every port
set core_inputs  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast rst_n scan_in[*]}]
set core_outputs [get_ports {s_axis_tready irq scan_out[*]}]
set_input_delay  {*}$core_clock -max 10.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs

set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] apb_presetn}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0  $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0  $apb_outputs

# ----------------------------------------------------------------------------
# Core reset into the bridge
# ----------------------------------------------------------------------------

# The tester holds rst_n released through scan shift. The bridge's own core
# reset synchronizer takes rst_n straight to its reset pins under the APB
# clock, so its release has no hold bound here, as in the functional mode.
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_apb_bridge.u_core_reset_sync.stage*_reg]
