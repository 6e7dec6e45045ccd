# ============================================================================
# sram_read_nets.tcl : SRAM read data nets, load, route and slew
# ============================================================================

proc stop {message} {
  puts "sram_read_nets: ERROR $message"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "setting $name is not given"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

set corner [setting CORNER]
read_liberty [readable [setting LIBERTY]]
read_liberty [readable [setting SRAM_LIB]]
read_db [readable [setting INPUT]]
read_spef [readable [setting SPEF_DIR]/$corner.spef]
set ::clock_tree_built 1
read_sdc [readable [setting SDC]]

# Load axis of the read arcs in the macro view, in fF
set channel [open [setting SRAM_LIB]]
set view [read $channel]
close $channel
if {![regexp {lu_table_template\(READ_LOAD\)\s*\{[^\}]*index_1\("([^"]+)"\)} $view -> axis]} {
  stop "[setting SRAM_LIB] has no READ_LOAD table"
}
set axis [lmap value [split $axis ,] { expr {[string trim $value] * 1000.0} }]
set table_start [tcl::mathfunc::min {*}$axis]
set table_end   [tcl::mathfunc::max {*}$axis]

# Register locations after global placement, where the flow puts them
set placed {}
if {[info exists ::env(PLACED_ODB)] && $::env(PLACED_ODB) ne ""} {
  set placed_db [odb::dbDatabase_create]
  odb::read_db $placed_db [readable $::env(PLACED_ODB)]
  set placed [[$placed_db getChip] getBlock]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# One line per net in use
# ----------------------------------------------------------------------------

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set rows {}
set unused 0
set walker [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set piece  [odb::dbWirePathShape]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {![string match "dout1*" [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]

    # Loads: the capture register and any antenna diodes
    set register NULL
    set diodes 0
    set others 0
    foreach load [$net getITerms] {
      if {$load eq $pin} continue
      if {[string match "*__diode_*" [[[$load getInst] getMaster] getName]]} {
        incr diodes
      } elseif {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
        set register $load
      } else {
        incr others
      }
    }
    if {$register eq "NULL" && $others == 0} {
      incr unused
      continue
    }
    if {$register eq "NULL" || $others} {
      stop "[$net getName] drives $others loads besides a register's D"
    }
    set flop [$register getInst]

    # Route by layer
    set lengths {}
    set vias 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $walker begin $wire
      while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $piece]} {
          set shape [$piece cget -shape]
          if {[$shape isVia]} {
            incr vias
            continue
          }
          set long  [expr {max([$shape getDX], [$shape getDY])}]
          set short [expr {min([$shape getDX], [$shape getDY])}]
          dict incr lengths [[$shape getTechLayer] getName] [expr {$long - $short}]
        }
      }
    }
    set length 0
    set layers {}
    foreach layer [lsort [dict keys $lengths]] {
      set length [expr {$length + [dict get $lengths $layer]}]
      lappend layers [format "%s:%.1f" $layer [microns [dict get $lengths $layer]]]
    }
    if {$layers eq {}} {
      set layers "unrouted"
    }

    # Span from the pin to the register's D, and the register's move since
    # global placement
    lassign [centre [$pin getBBox]] pin_x pin_y
    lassign [centre [$register getBBox]] d_x d_y
    set span [expr {abs($pin_x - $d_x) + abs($pin_y - $d_y)}]
    set moved "-"
    if {$placed ne ""} {
      set before [$placed findInst [$flop getName]]
      if {$before eq "NULL"} {
        stop "[$flop getName] is not in $::env(PLACED_ODB)"
      }
      lassign [$before getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      set moved [format %.1f [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]]
    }

    # Load and slew at this corner
    set timed_pin [sta::find_pin [$inst getName]/[[$pin getMTerm] getName]]
    set timed_d   [sta::find_pin [$flop getName]/D]
    set timed_net [$timed_pin net]
    set load      [expr {[$timed_net capacitance $scene max] * 1e15}]
    set rise      [get_property $timed_pin slew_max_rise]
    set fall      [get_property $timed_pin slew_max_fall]
    set edge      [expr {$rise >= $fall ? "rise" : "fall"}]
    lappend rows [list [expr {max($rise, $fall)}] $edge [get_property $timed_d slew_max] $load \
      [microns $length] $vias $layers $diodes [microns $span] $moved \
      [string map {\\ {}} [$inst getName]/[[$pin getMTerm] getName]]]
  }
}
if {![llength $rows]} {
  stop "no SRAM read data net drives a register in [setting INPUT]"
}

# ----------------------------------------------------------------------------
# Report, worst pin first
# ----------------------------------------------------------------------------

puts [format "sram_read_nets: %-60s %7s %4s %7s %7s %7s %5s %6s %7s %7s  %s" \
  pin "pin ns" edge "reg ns" "load fF" "wire um" vias diodes "span um" "move um" layers]
set outside 0
set with_diode 0
set diode_total 0
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row slew edge d_slew load length vias layers diodes span moved name
  puts [format "sram_read_nets: %-60s %7.3f %4s %7.3f %7.2f %7.1f %5d %6d %7.1f %7s  %s" \
    $name $slew $edge $d_slew $load $length $vias $diodes $span $moved $layers]
  if {$load < $table_start || $load > $table_end} { incr outside }
  if {$diodes} { incr with_diode }
  incr diode_total $diodes
}

set loads  [lsort -real [lmap row $rows { lindex $row 3 }]]
set slews  [lsort -real [lmap row $rows { lindex $row 0 }]]
set middle [expr {[llength $rows] / 2}]
puts [format "sram_read_nets: %s %d nets in use (%d pins drive nothing), load %.2f to %.2f fF (median %.2f),\
  %d outside the view's load index of %g to %g fF" $corner [llength $rows] $unused \
  [lindex $loads 0] [lindex $loads end] [lindex $loads $middle] $outside $table_start $table_end]
puts [format "sram_read_nets: %s pin slew %.3f to %.3f ns (median %.3f), %d nets with %d antenna diodes" \
  $corner [lindex $slews 0] [lindex $slews end] [lindex $slews $middle] $with_diode $diode_total]
