# ============================================================================
# views_spef.tcl : parasitics of the routed block at one corner
# ============================================================================

read_db $::env(INPUT)
set corner $::env(CORNER)
set top [[ord::get_db_block] getName]

# Cut resistances in ohm, set as the sign-off extraction sets them, since
# the technology LEF gives licon none
foreach {layer ohms} {licon 0.0 mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(VIEWS_DIR)/${top}_$corner.spef
