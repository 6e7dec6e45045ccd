# ============================================================================
# global.tcl : timing-driven global placement
# ============================================================================

source flow/setup.tcl

# ----------------------------------------------------------------------------
# SRAM read data nets
# ----------------------------------------------------------------------------

# Each dout1 pin drives its capture register alone, and the net stays as
# built. The macro's own output edge is slower than the SDC's slew limit at
# any load, so repair would buffer such a net without end (repair_design ran
# on for more than five minutes in a trial, and placement's timing-driven
# repair crashed).
set block [ord::get_db_block]
set read_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {[string match "dout1*" [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend read_nets [list $pin [$pin getNet]]
      [$pin getNet] setDoNotTouch 1
    }
  }
}

# CI places without the timing-driven mode, whose repair iterations take
# most of the stage, since its checks need only a legal, constrained design
if {$::env(PLACE_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

# Buffers from timing-driven placement join the supply nets
global_connect

# ----------------------------------------------------------------------------
# Read data registers at the SRAM pins
# ----------------------------------------------------------------------------

# The registers are placed just outside the macro's halo at their pins,
# and detailed placement legalizes them there
set dbu    [$block getDbUnitsPerMicron]
set reach  [expr {round(($::env(MACRO_HALO) + 1) * $dbu)}]
set moved  0
foreach pair $read_nets {
  lassign $pair pin net
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $pin} { lappend loads $iterm }
  }
  # Bits that no lane reads
  if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} continue
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    error "global: [$net getName] has [llength $loads] loads, not one capture register"
  }
  set load     [lindex $loads 0]
  set register [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![string match "*df*" [[$register getMaster] getName]]} {
    error "global: [$net getName] drives [$register getName]/[[$load getMTerm] getName], not a register's D"
  }

  # Out through the nearest edge of the macro
  set edge   [[$pin getInst] getBBox]
  set box    [$pin getBBox]
  set x      [expr {([$box xMin] + [$box xMax]) / 2}]
  set y      [expr {([$box yMin] + [$box yMax]) / 2}]
  set width  [[$register getMaster] getWidth]
  set height [[$register getMaster] getHeight]
  set sides [list \
    [list [expr {$y - [$edge yMin]}] [expr {$x - $width / 2}] [expr {[$edge yMin] - $reach - $height}]] \
    [list [expr {[$edge yMax] - $y}] [expr {$x - $width / 2}] [expr {[$edge yMax] + $reach}]] \
    [list [expr {$x - [$edge xMin]}] [expr {[$edge xMin] - $reach - $width}] [expr {$y - $height / 2}]] \
    [list [expr {[$edge xMax] - $x}] [expr {[$edge xMax] + $reach}] [expr {$y - $height / 2}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] -> place_x place_y
  $register setLocation $place_x $place_y
  $register setPlacementStatus PLACED
  incr moved
}
puts "global: $moved SRAM read data registers placed at their pins"

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(OUTPUT)
