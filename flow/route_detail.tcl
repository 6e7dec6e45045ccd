# ============================================================================
# route_detail.tcl : detailed routing and antenna repair
# ============================================================================

source flow/setup.tcl

# Layers come from set_routing_layers in the setup
detailed_route \
  -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas on the detailed wires
# ----------------------------------------------------------------------------

# The wires differ from the global routes that the first repair saw, so
# diodes are added and the touched nets routed again until the check is
# clean, three rounds at most.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  global_connect
  detailed_route \
    -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
    -verbose 1
}
check_antennas -report_file $::env(REPORTS)/5_2_antenna.rpt

write_db $::env(OUTPUT)
