# ============================================================================
# slew_pins.tcl : pins over the slew limit, read data nets apart
# ============================================================================

proc fail {message} {
  puts "slew_pins: ERROR $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Corner, mode and inputs
# ----------------------------------------------------------------------------

foreach name {CORNER MODE INPUT SRAM_LIB SPEF_DIR REPORTS} {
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
foreach file [list $::env(SRAM_LIB) $::env(INPUT) $::env(SPEF_DIR)/$corner.spef] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
set sdc constraints/bmx_$mode.sdc
if {![file isfile $sdc]} {
  fail "mode $mode has no constraints $sdc"
}

# The limit is the SDC's, on the whole design
set limits {}
set source [open $sdc]
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]\s*$} $line -> value]} {
    lappend limits $value
  }
}
close $source
if {[llength $limits] != 1} {
  fail "$sdc sets the design's slew limit [llength $limits] times, not once"
}
set limit [lindex $limits 0]

define_corners $corner
read_liberty $::env($variable)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(SPEF_DIR)/$corner.spef

# Extra constraints, for the runs that must fail
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  read_sdc $::env(EXTRA_SDC)
  puts "slew_pins: extra constraints $::env(EXTRA_SDC)"
}

# ----------------------------------------------------------------------------
# Violators
# ----------------------------------------------------------------------------

# The report lists every pin under its tighter limit, the SRAM address
# pins under the macro's own 40 ps among them, with two decimals. Each
# pin's slew is read again in full, only slews over the SDC's limit count
# here, and the address pins are judged by sram_pin_slew.
set report_file $::env(REPORTS)/slew_pins_${mode}_${corner}.rpt
report_check_types -max_slew -violators -max_count 1000000 -no_line_splits > $report_file

set over {}
set rows 0
set source [open $report_file]
foreach line [split [read $source] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [regexp {^-+$} $line] || [regexp {^max slew$} $line]
      || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] || [regexp {^Scene:} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin pin_limit slew slack]} {
    close $source
    fail "$mode $corner: unread line in the slew report: $line"
  }
  incr rows
  set object [expr {[string first / $pin] < 0 ? [get_ports -quiet $pin] : [get_pins -quiet $pin]}]
  if {$object eq ""} {
    close $source
    fail "$mode $corner: the slew report names $pin, which is no pin or port"
  }
  set slew [get_property $object slew_max]
  if {$slew > $limit} {
    lappend over [list $pin $slew]
  }
}
close $source

# ----------------------------------------------------------------------------
# Read data nets
# ----------------------------------------------------------------------------

# A read data pin is a macro's dout1 pin, or the D pin of a register that
# such a pin drives directly
proc read_data_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return 0
  }
  set inst [$iterm getInst]
  set term [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return [string match "dout1*" $term]
  }
  if {$term ne "D"} {
    return 0
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  return [expr {[[[$driver getInst] getMaster] isBlock] && [string match "dout1*" [[$driver getMTerm] getName]]}]
}

set worst_other 0.0
set read_count 0
set others {}
foreach entry $over {
  lassign $entry pin slew
  if {[read_data_pin $pin]} {
    incr read_count
  } else {
    lappend others $entry
  }
}

set result [open $::env(REPORTS)/slew_pins_${mode}_${corner}.txt w]
puts $result "# mode corner pin slew_ns, every pin over the limit of $limit ns off the read data nets"
foreach entry [lsort -real -decreasing -index 1 $others] {
  lassign $entry pin slew
  puts $result "$mode $corner $pin $slew"
}
close $result

set words "$mode $corner: [llength $over] pins over $limit ns, $read_count on the read data nets,\
  [llength $others] elsewhere ($rows rows read)"
if {[llength $others]} {
  set worst [lindex [lsort -real -decreasing -index 1 $others] 0]
  puts "slew_pins: FAIL $words, worst [lindex $worst 0] at [lindex $worst 1] ns"
  exit 1
}
puts "slew_pins: PASS $words"
