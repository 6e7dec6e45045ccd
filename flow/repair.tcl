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
# Strong buffers at the SRAM address pins
# ----------------------------------------------------------------------------

# The macro limits the slew on its address pins to 40 ps, so each one gets
# its own strong buffer placed against the pin. Repair leaves them as built.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SRAM_PIN_BUFFER)]
set count  0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {![string match "addr*" [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set buffer [odb::dbInst_create $block $master "sram_pin_buffer_$count"]
    set net    [odb::dbNet_create $block "sram_pin_buffer_${count}_x"]
    [$buffer findITerm A] connect [$pin getNet]
    $pin disconnect
    $pin connect $net
    [$buffer findITerm X] connect $net
    set box [$pin getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr count
  }
}

# Supplies first, since global_connect skips cells marked dont_touch
global_connect
set_dont_touch [get_cells sram_pin_buffer_*]
puts "repair: $count SRAM address pin buffers"
estimate_parasitics -placement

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
