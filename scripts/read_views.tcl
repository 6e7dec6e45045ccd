# ============================================================================
# read_views.tcl : read-back of the hand-off views against the layout
# ============================================================================

set views $::env(VIEWS_DIR)
set check $::env(CHECK)
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set failures 0

proc fail {message} {
  puts "read_views: FAIL $message"
  incr ::failures
}

read_db $::env(INPUT)
set block [ord::get_db_block]
set top [$block getName]
set dbu [$block getDbUnitsPerMicron]

set signal_terms {}
set supply_terms {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_terms $term
  } else {
    lappend signal_terms $term
  }
}

proc microns {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc box_text {box} {
  format "%s %s %s %s %s" [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]
}

proc term_boxes {term} {
  set boxes {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [box_text $box]
    }
  }
  lsort $boxes
}

# Arcs of the model: pin, related clock, type and the values of each table
proc model_arcs {file} {
  set input [open $file]
  set text [read $input]
  close $input
  set arcs {}
  set starts [lmap range [regexp -all -indices -inline {\n    (?:pin|bus)\(} $text] { lindex $range 0 }]
  lappend starts [string length $text]
  foreach from [lrange $starts 0 end-1] to [lrange $starts 1 end] {
    set chunk [string range $text $from $to]
    if {![regexp {^\s*pin\("([^"]+)"\)} $chunk -> pin]} continue
    dict set arcs $pin {}
    foreach block [lrange [split [string map {"timing() \{" \x01} $chunk] \x01] 1 end] {
      set related ""
      regexp {related_pin : "([^"]+)"} $block -> related
      regexp {timing_type : (\w+)} $block -> type
      set values {}
      foreach {table kind index numbers} [regexp -all -inline {(cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*(?:index_1\("([^"]*)"\);\s*)?values\("([^"]*)"\);} $block] {
        dict set values $kind [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $numbers] ,]]
      }
      dict lappend arcs $pin [list $related $type $values]
    }
  }
  return $arcs
}

# A table's value at one load, linear between its points
proc lookup {table load} {
  lassign $table index values
  if {[llength $index] < 2} {
    return [lindex $values 0]
  }
  for {set i 0} {$i < [llength $index] - 2 && $load > [lindex $index $i+1]} {incr i} {}
  set x1 [lindex $index $i]
  set x2 [lindex $index $i+1]
  set y1 [lindex $values $i]
  set y2 [lindex $values $i+1]
  expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}
}

if {$check eq "layout"} {

# ----------------------------------------------------------------------------
# Every view is present
# ----------------------------------------------------------------------------

set expected [list $top.gds $top.lef $top.v $top.pg.v $top.pins ${top}_func.sdc ${top}_shift.sdc]
foreach corner $corners {
  lappend expected ${top}_$corner.spef ${top}_$corner.lib
}
foreach name $expected {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    fail "view $name is missing"
  }
}
puts "read_views: [llength $expected] views expected in $views"

# ----------------------------------------------------------------------------
# Abstract against the database
# ----------------------------------------------------------------------------

if {[file exists $views/$top.lef]} {
  read_lef -library $views/$top.lef
  set master [[ord::get_db] findMaster $top]
  set die [$block getDieArea]
  set size "[microns [$master getWidth]] x [microns [$master getHeight]]"
  set die_size "[microns [$die dx]] x [microns [$die dy]]"
  puts "read_views: LEF size $size um, database die $die_size um"
  if {$size ne $die_size} {
    fail "LEF size $size differs from the die $die_size"
  }

  # Pins: name, direction, use and every shape
  set pin_count 0
  foreach term [concat $signal_terms $supply_terms] {
    set mterm [$master findMTerm [$term getName]]
    if {$mterm eq "NULL"} {
      fail "pin [$term getName] is missing from the LEF"
      continue
    }
    incr pin_count
    if {[$mterm getIoType] ne [$term getIoType] || [$mterm getSigType] ne [$term getSigType]} {
      fail "pin [$term getName] is [$mterm getIoType] [$mterm getSigType] in the LEF and [$term getIoType] [$term getSigType] in the database"
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [box_text $box]
      }
    }
    if {[lsort $shapes] ne [term_boxes $term]} {
      fail "pin [$term getName] has other shapes in the LEF than in the database"
    }
  }
  if {[llength [$master getMTerms]] != [llength [concat $signal_terms $supply_terms]]} {
    fail "the LEF has [llength [$master getMTerms]] pins and the database [llength [concat $signal_terms $supply_terms]]"
  }
  set layers {}
  foreach term $signal_terms {
    foreach box [term_boxes $term] {
      dict incr layers [lindex $box 0]
    }
  }
  puts "read_views: LEF pins $pin_count of [llength [concat $signal_terms $supply_terms]] match, signal pins by layer: $layers"
  foreach term $supply_terms {
    puts "read_views: LEF supply pin [$term getName], [llength [term_boxes $term]] met5 straps"
  }

  # Obstructions: the L is covered on every layer, and the notch is free
  set width [$die dx]
  set height [$die dy]
  set probes [list \
    "lower arm" [expr {$width * 3 / 4}] [expr {$height / 4}] 1 \
    "left arm"  [expr {$width / 4}] [expr {$height * 3 / 4}] 1 \
    "notch"     [expr {$width * 3 / 4}] [expr {$height * 3 / 4}] 0]
  set covered {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    foreach {place x y wanted} $probes {
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        dict set covered $layer $place 1
      }
    }
  }
  set obstructed [dict keys $covered]
  foreach layer $obstructed {
    foreach {place x y wanted} $probes {
      if {[dict exists $covered $layer $place] != $wanted} {
        fail "the obstruction on $layer [expr {$wanted ? "leaves the $place open" : "covers the $place"}]"
      }
    }
  }
  set open_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
      lappend open_layers [$layer getName]
    }
  }
  puts "read_views: LEF obstructions over the L on $obstructed, notch free"
  puts "read_views: routing layers left open over the block: [expr {[llength $open_layers] ? $open_layers : "none"}]"
}

# ----------------------------------------------------------------------------
# Timing models, netlists, pin order and constraints
# ----------------------------------------------------------------------------

foreach corner $corners {
  set model $views/${top}_$corner.lib
  if {![file exists $model]} continue
  set arcs [model_arcs $model]
  set missing [lmap term [concat $signal_terms $supply_terms] {
    if {[dict exists $arcs [$term getName]]} continue
    $term getName
  }]
  if {[llength $missing]} {
    fail "${top}_$corner.lib lacks [llength $missing] pins, [lrange $missing 0 4] first"
  }
  set counts {}
  dict for {pin list} $arcs {
    foreach arc $list {
      dict incr counts [lindex $arc 1]
    }
  }
  puts "read_views: ${top}_$corner.lib pins [dict size $arcs] of [llength [concat $signal_terms $supply_terms]], arcs $counts"
}

# Port names of the netlist's top module, buses bit by bit
proc netlist_ports {file top} {
  set input [open $file]
  set text [read $input 200000]
  close $input
  if {![regexp "module $top\\s*\\(\[^)\]*\\);(.*)" $text -> body]} {
    return {}
  }
  set ports {}
  foreach {line direction range name} [regexp -all -inline {\n\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+?)\s*;} $body] {
    set name [string trimleft $name \\]
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    } else {
      lappend ports $name
    }
  }
  return $ports
}

foreach {netlist terms} [list $top.v $signal_terms $top.pg.v [concat $signal_terms $supply_terms]] {
  if {![file exists $views/$netlist]} continue
  set ports [netlist_ports $views/$netlist $top]
  set missing [lmap term $terms { if {[$term getName] in $ports} continue; $term getName }]
  if {[llength $missing]} {
    fail "$netlist lacks [llength $missing] ports, [lrange $missing 0 4] first"
  }
  if {[llength $ports] != [llength $terms]} {
    fail "$netlist has [llength $ports] ports and the database [llength $terms]"
  }
  puts "read_views: $netlist ports [llength $ports] of [llength $terms]"
}

if {[file exists $views/$top.pins]} {
  set input [open $views/$top.pins]
  set listed {}
  foreach line [split [read $input] "\n"] {
    if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} continue
    lassign $line name direction edge order layer x y
    dict set listed $name [list $layer $x $y]
  }
  close $input
  foreach term $signal_terms {
    set name [$term getName]
    if {![dict exists $listed $name]} {
      fail "pin $name is missing from $top.pins"
      continue
    }
    lassign [lindex [term_boxes $term] 0] layer x1 y1 x2 y2
    set centre [list $layer [format %.3f [expr {($x1 + $x2) / 2}]] [format %.3f [expr {($y1 + $y2) / 2}]]]
    if {[dict get $listed $name] ne $centre} {
      fail "pin $name is at [dict get $listed $name] in $top.pins and at $centre in the database"
    }
  }
  puts "read_views: $top.pins lists [dict size $listed] of [llength $signal_terms] signal pins"
}

foreach mode {func shift} {
  set file $views/${top}_$mode.sdc
  if {![file exists $file]} continue
  set input [open $file]
  set text [read $input]
  close $input
  foreach clock {clk apb_pclk} {
    if {![regexp "create_clock -name $clock " $text] || ![regexp "set_propagated_clock \\\[get_clocks \\{$clock\\}\\\]" $text]} {
      fail "${top}_$mode.sdc has no propagated clock $clock"
    }
  }
  set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]*\}\]} $text]]
  foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> pin
    if {[llength [get_pins -quiet $pin]] != 1} {
      fail "${top}_$mode.sdc counts from $pin, which is not in the database"
    }
  }
  puts "read_views: ${top}_$mode.sdc reference pins: [lmap reference $references { lindex [regexp -inline {\{([^\}]*)\}} $reference] 1 }]"
}

} else {

# ----------------------------------------------------------------------------
# Timing model against the ports on the layout, at one corner
# ----------------------------------------------------------------------------

set corner $check
set model $views/${top}_$corner.lib
if {![file exists $model]} {
  fail "view ${top}_$corner.lib is missing"
  puts "read_views: $failures failures"
  exit 1
}

set arcs [model_arcs $model]

# Clock of each port, from the SDC view
set input [open $views/${top}_func.sdc]
set sdc_view [read $input]
close $input
set port_clock {}
set pattern {set_(?:input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\][^\n]*\[get_ports \{([^\}]+)\}\]}
foreach {match clock name} [regexp -all -inline -- $pattern $sdc_view] {
  dict set port_clock $name $clock
}

# The layout as the sign-off timing reads it, one corner in the session
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB)
read_spef $views/${top}_$corner.spef
set ::clock_tree_built 1
source $::env(SDC)
read_spef $views/${top}_$corner.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
proc value {pin property} {
  set number [get_property $pin $property]
  if {$number eq "" || [string match *INF* $number]} {
    return ""
  }
  return $number
}

# Clock arrival at each clock port, including its driver
set clock_arrival {}
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  dict set clock_arrival [get_name $clock] max [value $port arrival_max_rise]
  dict set clock_arrival [get_name $clock] min [value $port arrival_min_rise]
  dict set period [get_name $clock] [get_property $clock period]
  puts "read_views: $corner clock [get_name $clock] reaches its port at [format %.3f [dict get $clock_arrival [get_name $clock] max]] ns"
}

# Uncertainty as the SDC sets it, read back from its own text
set input [open $::env(SDC)]
set sdc_text [read $input]
close $input
foreach {line side amount clock} [regexp -all -inline {set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[get_clocks\s+(\S+)\]} $sdc_text] {
  dict set uncertainty $clock $side $amount
}

# ----------------------------------------------------------------------------
# Compare, port by port
# ----------------------------------------------------------------------------

# Arcs to the other clock cross inside the block, where the SDC bounds
# them by set_max_delay, so they are counted and left out
set rows {}
set crossing {}
set constant {}
foreach term $signal_terms {
  set name [$term getName]
  set port [sta::get_port_pin_error pin [get_ports $name]]
  if {![dict exists $port_clock $name] || ![dict exists $arcs $name]} continue

  set layout_setup [value $port slack_max]
  set layout_hold [value $port slack_min]
  set model_setup ""
  set model_hold ""
  if {[$term getIoType] eq "INPUT"} {
    set late [expr {max([value $port arrival_max_rise], [value $port arrival_max_fall])}]
    set early [expr {min([value $port arrival_min_rise], [value $port arrival_min_fall])}]
    foreach arc [dict get $arcs $name] {
      lassign $arc clock type values
      if {$clock ne [dict get $port_clock $name]} {
        dict lappend crossing $name "$type $clock"
        continue
      }
      set constraint [tcl::mathfunc::max {*}[lmap {kind table} $values { lookup $table 0 }]]
      if {$type eq "setup_rising"} {
        set slack [expr {[dict get $period $clock] - [dict get $uncertainty $clock setup] \
          + [dict get $clock_arrival $clock max] - $constraint - $late}]
        set model_setup [expr {$model_setup eq "" ? $slack : min($model_setup, $slack)}]
      } elseif {$type eq "hold_rising"} {
        set slack [expr {$early - [dict get $clock_arrival $clock min] - $constraint - [dict get $uncertainty $clock hold]}]
        set model_hold [expr {$model_hold eq "" ? $slack : min($model_hold, $slack)}]
      }
    }
  } else {
    # An output that case analysis holds constant in this mode (scan_out
    # outside shift) has no arrival and is left out
    if {[value $port arrival_max_rise] eq "" || [value $port arrival_max_fall] eq ""} {
      lappend constant $name
      continue
    }
    set load [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e12}]
    set required_late [expr {min([value $port arrival_max_rise] + [value $port slack_max_rise], \
      [value $port arrival_max_fall] + [value $port slack_max_fall])}]
    set required_early [expr {max([value $port arrival_min_rise] - [value $port slack_min_rise], \
      [value $port arrival_min_fall] - [value $port slack_min_fall])}]
    foreach arc [dict get $arcs $name] {
      lassign $arc clock type values
      if {$type ne "rising_edge"} continue
      if {$clock ne [dict get $port_clock $name]} {
        dict lappend crossing $name "$type $clock"
        continue
      }
      set delays [lmap {kind table} $values { lookup $table $load }]
      set slack [expr {$required_late - [dict get $clock_arrival $clock max] - [tcl::mathfunc::max {*}$delays]}]
      set model_setup [expr {$model_setup eq "" ? $slack : min($model_setup, $slack)}]
      set slack [expr {[dict get $clock_arrival $clock min] + [tcl::mathfunc::min {*}$delays] - $required_early}]
      set model_hold [expr {$model_hold eq "" ? $slack : min($model_hold, $slack)}]
    }
  }
  if {$model_setup eq "" && $model_hold eq ""} continue
  lappend rows [list $name [string tolower [$term getIoType]] $layout_setup $model_setup $layout_hold $model_hold]
}

# ----------------------------------------------------------------------------
# Outputs against the sign-off run's own slacks
# ----------------------------------------------------------------------------

# The sign-off run's table gives every endpoint, so each output's setup and
# hold slack can be compared with the layout timed here
set facts $::env(SIGNOFF_TIMING)/$corner/sta.tsv
if {![file exists $facts]} {
  fail "the sign-off timing table $facts is missing"
} else {
  set input [open $facts]
  set signoff {}
  foreach line [split [read $input] "\n"] {
    lassign [split $line \t] kind side role is_port slack pin
    if {$kind eq "slack" && $is_port == 1 && $role in {"output setup" "output hold"}} {
      dict set signoff $pin $side $slack
    }
  }
  close $input
  set largest 0.0
  set compared 0
  foreach row $rows {
    lassign $row name direction layout_setup model_setup layout_hold model_hold
    foreach {side layout} [list max $layout_setup min $layout_hold] {
      if {$layout eq "" || ![dict exists $signoff $name $side]} continue
      set largest [expr {max($largest, abs($layout - [dict get $signoff $name $side]))}]
      incr compared
    }
  }
  puts "read_views: $corner $compared output slacks against the sign-off run, largest difference [format %.4f $largest] ns"
  if {$compared == 0} {
    fail "no output slack of the sign-off run could be compared"
  }

  # Each budget of the SDC view counts from one register for every corner,
  # where the sign-off run picks its own at each corner
  set pattern {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]}
  set chosen {}
  foreach {match clock pin} [regexp -all -inline -- $pattern $sdc_view] {
    dict set chosen $clock $pin
  }
  set input [open $facts]
  set latency {}
  foreach line [split [read $input] "\n"] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "reference"} {
      dict set latency [lindex $fields 1] reference [lindex $fields 3]
    } elseif {[lindex $fields 0] eq "sink" && [dict exists $chosen [lindex $fields 1]]
              && [dict get $chosen [lindex $fields 1]] eq [lindex $fields 2]} {
      dict set latency [lindex $fields 1] view [lindex $fields 3]
    }
  }
  close $input
  dict for {clock pin} $chosen {
    if {![dict exists $latency $clock view] || ![dict exists $latency $clock reference]} {
      fail "the sign-off run gives no latency for $pin or for its own reference of $clock"
      continue
    }
    set view_latency [dict get $latency $clock view]
    set signoff_latency [dict get $latency $clock reference]
    puts [format "read_views: %s SDC view counts %s from %s at %.4f ns, the sign-off run from %.4f ns (%+.1f ps)" \
      $corner $clock $pin $view_latency $signoff_latency [expr {($view_latency - $signoff_latency) * 1000}]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc difference {model layout} {
  if {$model eq "" || $layout eq ""} {
    return ""
  }
  expr {$model - $layout}
}

proc show {number} {
  expr {$number eq "" ? "-" : [format %.3f $number]}
}

puts [format "read_views: %-13s %-22s %-6s %8s %8s %8s   %8s %8s %8s" $corner port dir "setup" "model" "diff" "hold" "model" "diff"]
set worst {}
foreach row $rows {
  lassign $row name direction layout_setup model_setup layout_hold model_hold
  set setup_difference [difference $model_setup $layout_setup]
  set hold_difference [difference $model_hold $layout_hold]
  puts [format "read_views: %-13s %-22s %-6s %8s %8s %8s   %8s %8s %8s" $corner $name $direction \
    [show $layout_setup] [show $model_setup] [show $setup_difference] \
    [show $layout_hold] [show $model_hold] [show $hold_difference]]
  foreach {side number} [list setup $setup_difference hold $hold_difference] {
    if {$number eq ""} continue
    set key $direction,$side
    if {![dict exists $worst $key] || abs($number) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $number $name]
    }
  }
}
if {$constant ne {}} {
  puts "read_views: $corner outputs held constant in this mode, left out: [join $constant {, }]"
}
dict for {name list} $crossing {
  puts "read_views: $corner $name launched by [dict get $port_clock $name], arcs to another clock left out: [join $list {, }]"
}
dict for {key entry} $worst {
  lassign [split $key ,] direction side
  puts "read_views: $corner largest $side difference on an $direction, model less layout: [format %.3f [lindex $entry 0]] ns ([lindex $entry 1])"
}

}

puts "read_views: $check: $failures failures"
if {$failures} {
  exit 1
}
