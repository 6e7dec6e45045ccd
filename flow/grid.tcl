# ============================================================================
# grid.tcl : power grid over the L and the macros
# ============================================================================

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VPWR -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VGND -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# The floorplan's rows cross the macros. They are cut at each macro's halo,
# so that the met1 rails, which follow the rows, stay off the macros' own
# met1.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

# met4 straps stop at the macros; met5 straps run over the whole L and are
# the block's supply pins where they meet the outline.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch $::env(PDN_MET4_PITCH) -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch $::env(PDN_MET5_PITCH) -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' vccd1 and vssd1 rings are met4; the met5 straps above join them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM) \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

check_power_grid -net VPWR
check_power_grid -net VGND
write_db $::env(OUTPUT)
