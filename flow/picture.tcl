# ============================================================================
# picture.tcl : DEF for the layout picture, without taps
# ============================================================================

read_db $::env(INPUT)

# klayout draws no outline for a standard cell from the kit's LEF, so each
# placed cell but the taps and fill is written as a blockage of its size.
# Taps and fill cover every row evenly and would hide the logic. This
# session saves no database.
set block [ord::get_db_block]
foreach net [$block getNets] {
  $net setDoNotTouch false
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSystemReserved]} {
    odb::dbBlockage_destroy $blockage
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  $inst setDoNotTouch false
  odb::dbInst_destroy $inst
}
write_def $::env(OUTPUT)
