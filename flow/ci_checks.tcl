# ============================================================================
# ci_checks.tcl : constraint, macro and supply checks on the placed design
# ============================================================================

set env_sdc $::env(SDC)
unset ::env(SDC)
source flow/setup.tcl

set failures {}
proc failed {message} {
  lappend ::failures $message
  puts "ci_checks: FAIL $message"
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# Each object query of the SDC must find something, so a renamed port or
# instance fails here instead of leaving its constraint unapplied.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename ::sta::$command ::sta::ci_$command
  rename ::$command {}
  set body [string map [list COMMAND $command] {
    set found [::sta::ci_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      ::failed "COMMAND $args matches nothing"
    }
    return $found
  }]
  proc ::sta::$command {args} $body
  proc ::$command {args} $body
}
foreach sdc $env_sdc {
  if {[catch {read_sdc $sdc} message]} {
    failed "$sdc: $message"
  }
}
foreach command $queries {
  rename ::$command {}
  rename ::sta::$command {}
  rename ::sta::ci_$command ::sta::$command
  namespace eval :: [list namespace import ::sta::$command]
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

estimate_parasitics -placement
if {![check_setup -verbose]} {
  failed "check_setup found unconstrained or unclocked paths"
}
report_checks -unconstrained -path_delay max -group_path_count 5 > $::env(REPORTS)/ci_unconstrained.rpt
set unconstrained 0
set report [open $::env(REPORTS)/ci_unconstrained.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "*(unconstrained)*" $line] || [string match "*unconstrained*path*" $line]} {
    incr unconstrained
  }
}
close $report
if {$unconstrained} {
  failed "report_checks -unconstrained shows unconstrained paths ($::env(REPORTS)/ci_unconstrained.rpt)"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set outline {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend outline [list [$point getX] [$point getY]]
}

# A box lies in the rectilinear die when its centre does and no die edge
# passes through its inside
proc inside_die {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set inside 0
  set count [llength $::outline]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $::outline $i] x1 y1
    lassign [lindex $::outline [expr {($i + 1) % $count}]] x2 y2
    if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / double($y2 - $y1)} {
      set inside [expr {!$inside}]
    }
    if {$x1 == $x2 && $x1 > [$box xMin] && $x1 < [$box xMax] && max($y1, $y2) > [$box yMin] && min($y1, $y2) < [$box yMax]} {
      return 0
    }
    if {$y1 == $y2 && $y1 > [$box yMin] && $y1 < [$box yMax] && max($x1, $x2) > [$box xMin] && min($x1, $x2) < [$box xMax]} {
      return 0
    }
  }
  return $inside
}

set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  failed "the design holds no macro"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    failed "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {![inside_die $box]} {
    failed "macro $name is not inside the die"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % $grid != 0} {
      failed "macro $name is off the manufacturing grid"
    }
  }
  foreach other $macros {
    if {[$other getId] <= [$inst getId]} continue
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] && [$near xMax] > [$box xMin] &&
        [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]} {
      failed "macros $name and [$other getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr loose
      if {$loose <= 10} {
        failed "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
# Cells are not yet on their rows at global placement, so the grid is
# checked with the macros alone; detailed placement checks the cells too.
foreach net {VPWR VGND} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    failed "check_power_grid -net $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  puts "ci_checks: [llength $failures] failures"
  exit 1
}
puts "ci_checks: constraints, macros and supplies pass"
