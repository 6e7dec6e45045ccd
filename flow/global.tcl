# ============================================================================
# global.tcl : timing-driven global placement
# ============================================================================

source flow/setup.tcl

# CI places without the timing-driven mode, whose repair iterations take
# most of the stage, since its checks need only a legal, constrained design
if {$::env(PLACE_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

# Buffers from timing-driven placement join the supply nets
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(OUTPUT)
