# ============================================================================
# clock_report.tcl : insertion delay and skew per clock and group
# ============================================================================

proc fail {message} {
  puts "clock_report: ERROR $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Corner, mode and inputs
# ----------------------------------------------------------------------------

foreach name {CORNER MODE INPUT SRAM_LIB REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

# One corner and one mode per session
set corner $::env(CORNER)
set mode   $::env(MODE)
set libraries [dict create \
  ss_100C_1v60 LIB_SLOW \
  tt_025C_1v80 LIB_TYPICAL \
  ff_n40C_1v95 LIB_FAST]
if {![dict exists $libraries $corner]} {
  fail "unknown corner $corner, expected one of [dict keys $libraries]"
}
set variable [dict get $libraries $corner]
if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
  fail "$corner needs its Liberty in $variable, which is missing"
}
if {![file isfile $::env(SRAM_LIB)]} {
  fail "SRAM Liberty $::env(SRAM_LIB) is missing"
}
set sdc constraints/bmx_$mode.sdc
if {![file isfile $sdc]} {
  fail "mode $mode has no constraints $sdc"
}
if {![file isfile $::env(INPUT)]} {
  fail "database $::env(INPUT) is missing"
}
set spef ""
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
  set spef $::env(SPEF_DIR)/$corner.spef
  if {![file isfile $spef]} {
    fail "SPEF_DIR names $::env(SPEF_DIR), which holds no $corner.spef"
  }
}

define_corners $corner
read_liberty $::env($variable)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Without extracted parasitics, the flow's own layer RC estimates stand in
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted"
} else {
  set_layer_rc -layer li1  -capacitance 1.499e-04 -resistance 7.176e-02
  set_layer_rc -layer met1 -capacitance 1.724e-04 -resistance 8.929e-04
  set_layer_rc -layer met2 -capacitance 1.362e-04 -resistance 8.929e-04
  set_layer_rc -layer met3 -capacitance 2.150e-04 -resistance 1.567e-04
  set_layer_rc -layer met4 -capacitance 1.481e-04 -resistance 1.567e-04
  set_layer_rc -layer met5 -capacitance 1.541e-04 -resistance 1.781e-05
  set_wire_rc -signal -layer met2
  set_wire_rc -clock  -layer met3
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ----------------------------------------------------------------------------
# Arrival at the clock pins
# ----------------------------------------------------------------------------

# The arrival of the rising clock edge, midway between the early and the
# late path, so that the derates of both sides cancel
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc summary {times} {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $times 0] $mean [lindex $times end]]
}

set table_name $::env(REPORTS)/clock_report_${mode}_${corner}.txt
set table [open $table_name w]
puts $table [format "%-6s %-13s %-9s %8s %8s %8s %8s %8s %6s %8s %8s %8s" \
  mode corner clock registers min mean max skew srams min mean max]

# Register and macro clock pins by instance, for the groups below
set register_arrival [dict create]
set register_clock   [dict create]
set register_pin     [dict create]
set macro_pins       [dict create]

foreach clock {clk apb_pclk} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set time [arrival $pin]
    if {[[$inst getMaster] isBlock]} {
      lappend srams $time
      dict set macro_pins [$inst getName] [[$iterm getMTerm] getName] $time
    } else {
      lappend registers $time
      dict set register_arrival [$inst getName] $time
      dict set register_clock [$inst getName] $clock
      dict set register_pin [$inst getName] $iterm
    }
  }
  if {![llength $registers]} {
    fail "$mode $corner: clock $clock reaches no register"
  }
  lassign [summary $registers] count least mean most
  set skew [expr {$most - $least}]
  set clock_mean($clock) $mean
  set line [format "%-6s %-13s %-9s %8d %8.3f %8.3f %8.3f %8.3f" $mode $corner $clock $count $least $mean $most $skew]
  set words [format "%s %s %s: %d registers, arrival min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $mode $corner $clock $count $least $mean $most $skew]
  if {[llength $srams]} {
    lassign [summary $srams] count least mean most
    append line [format " %6d %8.3f %8.3f %8.3f" $count $least $mean $most]
    append words [format "; %d SRAM clock pins, arrival min %.3f mean %.3f max %.3f ns" $count $least $mean $most]
  } else {
    append line [format " %6d %8s %8s %8s" 0 - - -]
    append words "; no SRAM clock pins"
  }
  puts $table $line
  puts "clock_report: $words ($parasitics)"
}

close $table
puts "clock_report: table in $table_name"

# ----------------------------------------------------------------------------
# Clock source of every register
# ----------------------------------------------------------------------------

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc is_buffer {inst} {
  return [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc first_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# {group unit chain} of a clock net, where the group is the nearest clock
# gate above it (or the clock port) and the chain lists the cells from the
# port down to the net's driver
proc clock_source {net} {
  set name [$net getName]
  if {[info exists ::clock_sources($name)]} {
    return $::clock_sources($name)
  }
  if {[llength [$net getBTerms]]} {
    set ::clock_sources($name) [list ungated - {}]
    return $::clock_sources($name)
  }
  set output [driver $net]
  if {$output eq ""} {
    fail "clock net [plain_name $name] has no driver"
  }
  set inst [$output getInst]
  set master [[$inst getMaster] getName]
  if {[string match *sdlclkp* $master]} {
    set input [$inst findITerm CLK]
  } elseif {[is_buffer $inst]} {
    set input [first_input $inst]
  } else {
    fail "clock net [plain_name $name] is driven by $master, neither a buffer nor a clock gate"
  }
  lassign [clock_source [$input getNet]] group unit chain
  if {[string match *sdlclkp* $master]} {
    set group [plain_name [$inst getName]]
    set unit [regsub {\.[^.]*$} [plain_name $name] ""]
  }
  set ::clock_sources($name) [list $group $unit [concat $chain [list $inst]]]
  return $::clock_sources($name)
}

set groups [dict create]
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates [plain_name [$inst getName]]
  }
}
dict for {name iterm} $register_pin {
  lassign [clock_source [$iterm getNet]] group unit chain
  set clock [dict get $register_clock $name]
  dict lappend groups [list $clock $group $unit] $name
  set register_group($name) $group
  set register_chain($name) $chain
}

# ----------------------------------------------------------------------------
# Capture registers and clock pins of each macro
# ----------------------------------------------------------------------------

# Registers whose D is driven from the net, through buffers if any
proc data_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $::register_arrival $name] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $name
    } elseif {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[data_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

set captures [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getName]
  set found {}
  foreach iterm [$inst getITerms] {
    if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[data_loads [$iterm getNet]]
    }
  }
  set found [lsort -unique $found]
  if {![llength $found]} {
    fail "$mode $corner: macro [plain_name $macro] has no capture register on dout1"
  }
  dict set captures $macro $found
}
set captures [dict create {*}[lsort -stride 2 $captures]]

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A register is a port register when its data input is reached from an input
# port, or its Q reaches an output port, through buffers, inverters and at
# most three other cells. Clock ports and ports held constant in the mode
# are left out. In scan shift the scan input counts as a data input.
set port_levels 3
set data_pins [expr {$mode eq "shift" ? {D SCD} : {D}}]

proc forward {net levels} {
  set name [$net getName]
  if {[info exists ::forward_seen($name)] && $::forward_seen($name) >= $levels} {
    return
  }
  set ::forward_seen($name) $levels
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $::register_arrival [$inst getName]]} {
      if {[[$iterm getMTerm] getName] in $::data_pins} {
        dict set ::port_inputs [$inst getName] 1
      }
      continue
    }
    if {[$master isBlock] || [string match *sdlclkp* [$master getName]]} {
      continue
    }
    set next [expr {[is_buffer $inst] ? $levels : $levels - 1}]
    if {$next < 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        forward [$output getNet] $next
      }
    }
  }
}

proc backward {net levels} {
  set name [$net getName]
  if {[info exists ::backward_seen($name)] && $::backward_seen($name) >= $levels} {
    return
  }
  set ::backward_seen($name) $levels
  set output [driver $net]
  if {$output eq ""} {
    return
  }
  set inst [$output getInst]
  set master [$inst getMaster]
  if {[dict exists $::register_arrival [$inst getName]]} {
    dict set ::port_outputs [$inst getName] 1
    return
  }
  if {[$master isBlock] || [string match *sdlclkp* [$master getName]]} {
    return
  }
  set next [expr {[is_buffer $inst] ? $levels : $levels - 1}]
  if {$next < 0} {
    return
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      backward [$input getNet] $next
    }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_inputs [dict create]
set port_outputs [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || $port in $clock_ports} {
    continue
  }
  if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]] ne "X"} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    forward $net $port_levels
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    backward $net $port_levels
  }
}
foreach side {inputs outputs} {
  foreach name [dict keys [set port_$side]] {
    dict lappend groups [list [dict get $register_clock $name] "port $side" -] $name
  }
}
if {![dict size $port_inputs] || ![dict size $port_outputs]} {
  fail "$mode $corner: no port register found on the [expr {[dict size $port_inputs] ? "outputs" : "inputs"}]"
}

# ----------------------------------------------------------------------------
# Group table
# ----------------------------------------------------------------------------

proc times {registers} {
  return [lmap name $registers {dict get $::register_arrival $name}]
}

set groups_name $::env(REPORTS)/clock_groups_${mode}_${corner}.txt
set groups_table [open $groups_name w]
set columns "%-6s %-13s %-9s %-30s %-48s %9s %8s %8s %8s %8s %8s"
puts $groups_table [format $columns mode corner clock group unit registers min mean max skew lead]

proc group_line {clock group unit registers} {
  lassign [summary [times $registers]] count least mean most
  set skew [expr {$most - $least}]
  set ::group_mean([list $clock $group]) $mean
  puts $::groups_table [format "%-6s %-13s %-9s %-30s %-48s %9d %8.3f %8.3f %8.3f %8.3f %8s" \
    $::mode $::corner $clock $group $unit $count $least $mean $most $skew -]
  return [list $count $least $mean $most $skew]
}

# Gated subtrees, then the ungated registers of each clock
foreach gate $gates {
  set found 0
  dict for {key registers} $groups {
    lassign $key clock group unit
    if {$group ne $gate} {
      continue
    }
    set found 1
    lassign [group_line $clock $group $unit $registers] count least mean most skew
    puts [format "clock_report: %s %s %s gate %s (%s): %d registers, arrival min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
      $mode $corner $clock $group $unit $count $least $mean $most $skew]
  }
  if {!$found} {
    fail "$mode $corner: clock gate $gate drives no register"
  }
}
foreach clock {clk apb_pclk} {
  set key [list $clock ungated -]
  if {![dict exists $groups $key]} {
    if {$clock eq "apb_pclk"} {
      fail "$mode $corner: no register on the ungated $clock"
    }
    continue
  }
  lassign [group_line $clock ungated - [dict get $groups $key]] count least mean most skew
  puts [format "clock_report: %s %s %s ungated: %d registers, arrival min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $mode $corner $clock $count $least $mean $most $skew]
}

# Capture registers and clock pins of each macro, with the pin's lead over the capture mean
dict for {macro registers} $captures {
  set clocks [lsort -unique [lmap name $registers {dict get $register_clock $name}]]
  set unit [plain_name $macro]
  lassign [group_line [join $clocks ,] capture $unit $registers] count least mean most skew
  puts [format "clock_report: %s %s macro %s: %d capture registers, arrival min %.3f mean %.3f max %.3f ns, skew %.3f ns" \
    $mode $corner $unit $count $least $mean $most $skew]
  foreach pin {clk0 clk1} {
    set time ""
    if {[dict exists $macro_pins $macro $pin]} {
      set time [dict get $macro_pins $macro $pin]
    }
    if {![string is double -strict $time] || abs($time) > 1e3} {
      fail "$mode $corner: macro $unit has no clock arrival at $pin"
    }
    set lead [expr {$mean - $time}]
    puts $groups_table [format $columns $mode $corner clk "macro $pin" $unit 1 \
      [format %.3f $time] [format %.3f $time] [format %.3f $time] [format %.3f 0] [format %.3f $lead]]
    puts [format "clock_report: %s %s macro %s %s: arrival %.3f ns, lead %.3f ns over its capture registers" \
      $mode $corner $unit $pin $time $lead]
  }
}

# Port registers, with the largest offset from their clock's register mean
foreach side {inputs outputs} {
  foreach clock {clk apb_pclk} {
    set key [list $clock "port $side" -]
    if {![dict exists $groups $key]} {
      continue
    }
    set registers [dict get $groups $key]
    lassign [group_line $clock "port $side" - $registers] count least mean most skew
    set offset [tcl::mathfunc::max [expr {abs($least - $clock_mean($clock))}] [expr {abs($most - $clock_mean($clock))}]]
    puts [format "clock_report: %s %s %s port %s: %d registers, arrival min %.3f mean %.3f max %.3f ns, skew %.3f ns, %.3f ns at most from the clock's mean" \
      $mode $corner $clock $side $count $least $mean $most $skew $offset]
  }
}

# ----------------------------------------------------------------------------
# Cause of the register skew
# ----------------------------------------------------------------------------

# The cells from the clock port to the register, each with the arrival at
# its output and its role in the tree
proc chain_text {name} {
  set words {}
  set chain $::register_chain($name)
  set last [expr {[llength $chain] - 1}]
  set index 0
  foreach inst $chain {
    set cell [plain_name [$inst getName]]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      set role gate
    } elseif {[string match clock_span_buffer_* $cell]} {
      set role span
    } elseif {[string match clock_group_buffer_* $cell]} {
      set role group
    } elseif {$index == $last || [string match clock_leaf_buffer_* $cell]} {
      set role leaf
    } elseif {[string match *_port_buffer $cell]} {
      set role port
    } elseif {[string match delaybuf_* $cell] || [string match *_clock_delay_* $cell]} {
      set role delay
    } else {
      set role tree
    }
    lappend words "$role $cell [regsub {^sky130_fd_sc_hd__} $master ""] [format %.3f [output_arrival $inst]]"
    incr index
  }
  return [join $words ", "]
}

proc output_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [arrival [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
}

puts $groups_table ""
foreach clock {clk apb_pclk} {
  set earliest ""
  set latest ""
  dict for {name time} $register_arrival {
    if {[dict get $register_clock $name] ne $clock} {
      continue
    }
    if {$earliest eq "" || $time < [dict get $register_arrival $earliest]} {
      set earliest $name
    }
    if {$latest eq "" || $time > [dict get $register_arrival $latest]} {
      set latest $name
    }
  }
  set skew [expr {[dict get $register_arrival $latest] - [dict get $register_arrival $earliest]}]
  foreach {end name} [list earliest $earliest latest $latest] {
    set line [format "%s %s %s skew %.3f ns, %s register %s (%s) at %.3f ns: %s" \
      $mode $corner $clock $skew $end [plain_name $name] $register_group($name) \
      [dict get $register_arrival $name] [chain_text $name]]
    puts $groups_table $line
    puts "clock_report: $line"
  }

  # Where the two paths part, and the gate or span that each takes below
  set common 0
  foreach early $register_chain($earliest) late $register_chain($latest) {
    if {$early ne $late} {
      break
    }
    incr common
  }
  set last [lindex $register_chain($earliest) $common-1]
  if {$common == [llength $register_chain($earliest)] || $common == [llength $register_chain($latest)]} {
    set line [format "%s %s %s skew %.3f ns: both registers hang on %s, so the skew is in its net" \
      $mode $corner $clock $skew [plain_name [$last getName]]]
    puts $groups_table $line
    puts "clock_report: $line"
    continue
  }
  set line [format "%s %s %s skew %.3f ns: the paths part below %s at %.3f ns" $mode $corner $clock $skew \
    [plain_name [$last getName]] [output_arrival $last]]
  foreach {end name} [list earliest $earliest latest $latest] {
    set through {}
    foreach inst [lrange $register_chain($name) $common end] {
      if {[string match *sdlclkp* [[$inst getMaster] getName]] || [string match clock_span_buffer_* [$inst getName]]} {
        lappend through [format "%s at %.3f ns" [plain_name [$inst getName]] [output_arrival $inst]]
      }
    }
    if {![llength $through]} {
      set inst [lindex $register_chain($name) $common]
      lappend through [format "%s at %.3f ns" [plain_name [$inst getName]] [output_arrival $inst]]
    }
    append line [format ", the %s through %s (group mean %.3f ns)" $end [join $through " and "] \
      $group_mean([list $clock $register_group($name)])]
  }
  puts $groups_table $line
  puts "clock_report: $line"
}

close $groups_table
puts "clock_report: group table in $groups_name"
