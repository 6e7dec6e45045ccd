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
# Drivers at the SRAM address pins
# ----------------------------------------------------------------------------

# The macro limits the slew on its address pins to 40 ps. No buffer meets it
# at that light load, since a two-stage cell's small first stage sets the
# edge, so each pin is driven by a pair of single-stage inverters in front of
# it. A buffer ahead of the pair keeps the address net's slow edge off it.
# Repair leaves all three as built.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set buffer    [[ord::get_db] findMaster $::env(SRAM_PIN_BUFFER)]
set inverter  [[ord::get_db] findMaster $::env(SRAM_PIN_INVERTER)]
set setback   [expr {round($::env(SRAM_PIN_SETBACK) * $dbu)}]
set count     0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  foreach pin [$inst getITerms] {
    if {![string match "addr*" [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # The buffer stands back from the pin, away from the macro
    set back_x $x
    set back_y $y
    if {$x <= [$macro_box xMin]} { set back_x [expr {$x - $setback}] }
    if {$x >= [$macro_box xMax]} { set back_x [expr {$x + $setback}] }
    if {$y <= [$macro_box yMin]} { set back_y [expr {$y - $setback}] }
    if {$y >= [$macro_box yMax]} { set back_y [expr {$y + $setback}] }

    set first  [odb::dbInst_create $block $buffer   "sram_pin_buffer_$count"]
    set second [odb::dbInst_create $block $inverter "sram_pin_inverter_${count}_a"]
    set third  [odb::dbInst_create $block $inverter "sram_pin_inverter_${count}_b"]
    set first_net  [odb::dbNet_create $block "sram_pin_buffer_${count}_x"]
    set second_net [odb::dbNet_create $block "sram_pin_inverter_${count}_a_y"]
    set third_net  [odb::dbNet_create $block "sram_pin_inverter_${count}_b_y"]
    [$first findITerm A] connect [$pin getNet]
    [$first findITerm X] connect $first_net
    [$second findITerm A] connect $first_net
    [$second findITerm Y] connect $second_net
    [$third findITerm A] connect $second_net
    [$third findITerm Y] connect $third_net
    $pin disconnect
    $pin connect $third_net
    $first setLocation $back_x $back_y
    $second setLocation $x $y
    $third setLocation $x $y
    foreach cell [list $first $second $third] {
      $cell setPlacementStatus PLACED
    }
    incr count
  }
}

# Supplies first, since global_connect skips cells marked dont_touch
global_connect
set_dont_touch [get_cells {sram_pin_buffer_* sram_pin_inverter_*}]
puts "repair: $count SRAM address pins, each behind a buffer and an inverter pair"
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
