# ============================================================================
# clock_report.tcl : insertion delay and skew per clock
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

foreach clock {clk apb_pclk} {
  set registers {}
  set srams {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      lappend srams [arrival $pin]
    } else {
      lappend registers [arrival $pin]
    }
  }
  if {![llength $registers]} {
    fail "$mode $corner: clock $clock reaches no register"
  }
  lassign [summary $registers] count least mean most
  set skew [expr {$most - $least}]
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
