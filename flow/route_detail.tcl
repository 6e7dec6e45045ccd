# ============================================================================
# route_detail.tcl : detailed routing
# ============================================================================

source flow/setup.tcl

# Layers come from set_routing_layers in the setup
detailed_route \
  -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
  -verbose 1

write_db $::env(OUTPUT)
check_antennas
