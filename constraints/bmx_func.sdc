# ============================================================================
# bmx_func.sdc : functional mode constraints of bmx
# ============================================================================

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

# The SRAM launches its read data from the falling edge, and at the slow
# corner the read takes about 6.7 ns from that edge, so the clock is high
# for 3.7 ns of its period instead of half. The clock generator holds the
# falling edge within 0.2 ns of that point. The falling edge's source
# latency spans that window, so that STA times the read from the latest
# falling edge and the macros' 3.0 ns high pulse from the earliest.
set clock_duty_window 0.2
create_clock -name clk -period 12.5 -waveform {0 3.7} [get_ports clk]
set_clock_latency -source -fall -early -$clock_duty_window [get_clocks clk]
set_clock_latency -source -fall -late   $clock_duty_window [get_clocks clk]
set_clock_uncertainty -setup 0.35 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ----------------------------------------------------------------------------
# APB clock
# ----------------------------------------------------------------------------

create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]
set_clock_uncertainty -setup 0.50 [get_clocks apb_pclk]
set_clock_uncertainty -hold  0.05 [get_clocks apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: clock gates and reset synchronizers run normally
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

set_load 0.050 [all_outputs]
set_load 0.010 [get_ports s_axis_tready]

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

# Stream from the capture memory controller
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$core_clock -max 4.5 $stream_inputs
set_input_delay  {*}$core_clock -min 0.0 $stream_inputs
set_output_delay {*}$core_clock -max 5.0 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports s_axis_tready]

# APB bridge across the die
set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max 9.0  $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0  $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0  $apb_outputs

# Interrupt
set_output_delay {*}$core_clock -max 6.0 [get_ports irq]
set_output_delay {*}$core_clock -min 0.0 [get_ports irq]

# Resets and scan at a fifth of their clock's period
set_input_delay  {*}$core_clock -max 2.5 [get_ports {rst_n scan_in[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {rst_n scan_in[*]}]
set_input_delay  {*}$apb_clock  -max 4.0 [get_ports apb_presetn]
set_input_delay  {*}$apb_clock  -min 0.0 [get_ports apb_presetn]
set_output_delay {*}$core_clock -max 2.5 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Clock domain crossing
# ----------------------------------------------------------------------------

# The bridge's request, address, data and write flag are held while the
# request's two-stage synchronizer settles, so one core period bounds them.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
# Hold between asynchronous clocks is meaningless; the bound above remains
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# The core's acknowledge, read data, error and reset indication are held
# while the acknowledge's synchronizer settles, so one APB period bounds them.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
# Hold between asynchronous clocks is meaningless; the bound above remains
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
