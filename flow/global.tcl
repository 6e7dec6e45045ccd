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

# The macro's edge on dout1 grows by about 0.14 ns per fF between 2 and
# 5 fF at ss, so each register is placed with its D pin in the column of
# its pin, in the nearest row outside the halo that has room, and fixed
# there. In r14 detailed placement moved them 0.6 to 10 um from where they
# were put, which left 6.8 to 18 um from pin to D.
set dbu    [$block getDbUnitsPerMicron]
set halo   [expr {round($::env(MACRO_HALO) * $dbu)}]
set depth  4
set slide  12

# Fixed cells (taps) by row, as occupied spans
set rows {}
foreach row [$block getRows] {
  dict set rows [$row getName] $row
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
}

proc free {taken hard row x0 x1} {
  set box [$row getBBox]
  if {$x0 < [$box xMin] || $x1 > [$box xMax]} { return 0 }
  if {[dict exists $taken [$box yMin]]} {
    foreach span [dict get $taken [$box yMin]] {
      if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
    }
  }
  foreach blockage $hard {
    if {$x0 < [$blockage xMax] && $x1 > [$blockage xMin] && [$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin]} {
      return 0
    }
  }
  return 1
}

# Repair may size a register up after it is fixed, so each one keeps room
# for the widest approved size of its cell. Fixed cells can not make room:
# in a trial on r14's placement two registers sized up in repair overlapped taps.
proc widest {master} {
  regsub {_[0-9]+$} [$master getName] {_*} family
  set width [$master getWidth]
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {[string match $family [$other getName]] && [$other getName] ni $::dont_use} {
        set width [expr {max($width, [$other getWidth])}]
      }
    }
  }
  return $width
}

# Registers in order along each macro edge
set order {}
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
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "D" || ![string match "*df*" [[[$load getInst] getMaster] getName]]} {
    error "global: [$net getName] drives [[$load getInst] getName]/[[$load getMTerm] getName], not a register's D"
  }
  set box [$pin getBBox]
  lappend order [list [[$pin getInst] getName] [expr {([$box xMin] + [$box xMax]) / 2}] $pin $load]
}

set placed 0
set wire   0
foreach entry [lsort -index 0 [lsort -integer -index 1 $order]] {
  lassign $entry -> pin_x pin load
  set register [$load getInst]
  set master   [$register getMaster]
  set width    [widest $master]
  set height   [$master getHeight]
  set d_box    [[$load getMTerm] getBBox]
  set d_x      [expr {([$d_box xMin] + [$d_box xMax]) / 2}]
  set d_y      [expr {([$d_box yMin] + [$d_box yMax]) / 2}]
  set edge     [[$pin getInst] getBBox]
  set box      [$pin getBBox]
  set pin_y    [expr {([$box yMin] + [$box yMax]) / 2}]

  # Rows beyond the halo on the pin's side, nearest first
  set top [expr {[$edge yMax] - $pin_y < $height}]
  if {!$top && $pin_y - [$edge yMin] >= $height} {
    error "global: [[$pin getInst] getName]/[[$pin getMTerm] getName] is not on the macro's top or bottom edge"
  }
  set near {}
  foreach row [dict values $rows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > $pin_x || [$row_box xMax] < $pin_x} continue
    if {$top} {
      set gap [expr {[$row_box yMin] - [$edge yMax] - $halo}]
    } else {
      set gap [expr {[$edge yMin] - $halo - [$row_box yMax]}]
    }
    if {$gap >= 0} { lappend near [list $gap $row] }
  }
  if {![llength $near]} {
    error "global: no row beside [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }

  # Every site within reach, cheapest first by the pin to D distance
  set candidates {}
  foreach item [lrange [lsort -integer -index 0 $near] 0 [expr {$depth - 1}]] {
    set row     [lindex $item 1]
    set row_box [$row getBBox]
    set site    [[$row getSite] getWidth]
    set pin_d_y [expr {[$row getOrient] eq "MX" ? $height - $d_y : $d_y}]
    set rise    [expr {abs([$row_box yMin] + $pin_d_y - $pin_y)}]
    set ideal   [expr {[$row_box xMin] + round(double($pin_x - $d_x - [$row_box xMin]) / $site) * $site}]
    for {set step -$slide} {$step <= $slide} {incr step} {
      set x [expr {$ideal + $step * $site}]
      lappend candidates [list [expr {abs($x + $d_x - $pin_x) + $rise}] $x $row]
    }
  }
  set spot {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost x row
    if {[free $taken $hard $row $x [expr {$x + $width}]]} {
      set spot $candidate
      break
    }
  }
  if {$spot eq {}} {
    error "global: no free site for [$register getName] near [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  lassign $spot cost x row
  set row_y [[$row getBBox] yMin]
  $register setOrient [$row getOrient]
  $register setLocation $x $row_y
  $register setPlacementStatus FIRM
  dict lappend taken $row_y [list $x [expr {$x + $width}]]
  incr placed
  incr wire $cost
}
puts [format "global: %d SRAM read data registers fixed at their pins, %.1f um from pin to D on average" \
  $placed [expr {$placed ? double($wire) / $placed / $dbu : 0}]]

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

write_db $::env(OUTPUT)
