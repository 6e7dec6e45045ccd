# ============================================================================
# repair.tcl : port buffers, electrical and setup repair
# ============================================================================

source flow/setup.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ports and ties
# ----------------------------------------------------------------------------

buffer_ports
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# ----------------------------------------------------------------------------
# Setup at the slow corner
# ----------------------------------------------------------------------------

# Before the clock tree the effort is bounded: the worst paths are repaired
# here, and the full repair follows once clocks are propagated.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
  -max_passes $::env(REPAIR_PASSES) -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(OUTPUT)
