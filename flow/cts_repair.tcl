# ============================================================================
# cts_repair.tcl : setup and hold repair on the clock tree
# ============================================================================

source flow/setup.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slew, capacitance and setup
# ----------------------------------------------------------------------------

# The SRAM pin buffers stay, but repair may buffer the nets ahead of them.
# Left untouchable, one of them stopped repair_design in run r13 (RSZ-3006
# on the net that drives sram_pin_buffer_38).
unset_dont_touch [get_cells sram_pin_buffer_*]

repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_passes $::env(REPAIR_PASSES)

# ----------------------------------------------------------------------------
# Hold at the fast corner
# ----------------------------------------------------------------------------

# Hold buffers come from the approved list, which has no delay cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -allow_setup_violations

detailed_placement
optimize_mirroring
global_connect
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

write_db $::env(OUTPUT)
