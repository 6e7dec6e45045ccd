# ============================================================================
# route_detail.tcl : detailed routing
# ============================================================================

source flow/setup.tcl

set layers [split $::env(SIGNAL_LAYERS) -]
detailed_route \
  -bottom_routing_layer [lindex $layers 0] \
  -top_routing_layer [lindex $layers 1] \
  -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
  -verbose 1

write_db $::env(OUTPUT)
check_antennas
