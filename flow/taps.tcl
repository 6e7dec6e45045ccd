# ============================================================================
# taps.tcl : well taps in every row
# ============================================================================

source flow/setup.tcl

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
global_connect

write_db $::env(OUTPUT)
