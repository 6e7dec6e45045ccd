# ============================================================================
# eco_touch.tcl : last slew misses on the ECO stage's routed database
# ============================================================================
#
# The ECO stage's round routes the whole design again, so each of its nets
# can come out of that route with a detour of its own. In r11 the round
# left four pins at 0.50 to 0.51 ns, on two nets that its own buffers had
# split. This stage buffers only the nets over or near the limit, at equal
# lengths along their routes (or on their Steiner trees where they have
# several loads, or beside a driver that repair cannot size up), moves only
# the new and resized cells, and routes again only the nets whose pins
# changed or moved and those whose wires cross such a cell. It hands on its
# input where the touch does not route clean, leaves a setup or hold miss
# worse than its input's, or does not reduce the slew misses.
#
# The ECO stage's script runs first with no round: it reads the database,
# extracts it at ss and ff, reports it, sets the repair cells and the
# global-routing layer adjustments, and defines the procedures used here.

set ::env(ECO_ROUNDS) 0
# The touch's route is bounded. In r13 it began with 37,600 markers after a
# DRT-1231 retry, stood at 171 (148 shorts, 23 spacing) from the fourth of
# the router's 64 iterations to the last, and its first clean-up pass had
# not ended when the stage was stopped by hand after 46 minutes. A route
# that is not clean after TOUCH_ROUTE_ITERATIONS iterations and
# TOUCH_CLEANUP_PASSES clean-up passes hands on the input, as before.
set ::route_limits [list -droute_end_iter $::env(TOUCH_ROUTE_ITERATIONS)]
set reports_root $::env(REPORTS)
set ::env(REPORTS) $reports_root/touch
file mkdir $::env(REPORTS)

# The router reads the design only once in a session and keeps it for
# every later detailed_route, so wires removed in the database in between
# are not seen. In r13 and r14 the retry after DRT-1231 on
# u_binner.bin_valid[37]_reg/RESET_B started from the stopped route,
# routed the whole design again (37,600 markers after its first iteration,
# 3,450 mm of wire) and kept the 171 markers of the stopped route through
# the clean-up pass (605 nets) and an antenna pass. After DRT-1231, and for
# each clean-up pass, the stage therefore runs again from its input in a
# new session, which removes the wires over the cells of the named pins,
# and those of the nets named in the markers and over them, before its
# first route.
set touch_script [file normalize [info script]]
set access_pins {}
if {[info exists ::env(TOUCH_ACCESS_PINS)]} {
  set access_pins $::env(TOUCH_ACCESS_PINS)
}
set marker_nets {}
if {[info exists ::env(TOUCH_MARKER_NETS)]} {
  set marker_nets $::env(TOUCH_MARKER_NETS)
}
set cleanups 0
if {[info exists ::env(TOUCH_CLEANUPS)]} {
  set cleanups $::env(TOUCH_CLEANUPS)
}
set ::env(ECO_CLEANUP_PASSES) [expr {max(0, $::env(TOUCH_CLEANUP_PASSES) - $cleanups)}]
proc run_again {} {
  set ::env(REPORTS) $::reports_root
  flush stdout
  exec openroad -exit -no_splash -threads $::env(THREADS) $::touch_script >@ stdout 2>@ stderr
  exit
}
proc restart_cleanup {names} {
  set ::env(TOUCH_MARKER_NETS) [lsort -unique [concat $::marker_nets $names]]
  set ::env(TOUCH_CLEANUPS) [expr {$::cleanups + 1}]
  puts "eco_touch: clean-up pass $::env(TOUCH_CLEANUPS) runs the stage again in a new session"
  run_again
}
set ::cleanup_restart restart_cleanup
proc restart_touch {pins} {
  set restarts 0
  if {[info exists ::env(TOUCH_RESTARTS)]} {
    set restarts $::env(TOUCH_RESTARTS)
  }
  if {$restarts >= 3} {
    hand_on_input "the route stops on DRT-1231 after $restarts restarts ([lrange $pins 0 4])"
  }
  set ::env(TOUCH_ACCESS_PINS) [lsort -unique [concat $::access_pins $pins]]
  set ::env(TOUCH_RESTARTS) [incr restarts]
  puts "eco_touch: DRT-1231 on [join $pins], so the stage runs again in a new session\
    (restart $restarts)"
  run_again
}
set ::route_restart restart_touch

source flow/eco.tcl
set started [clock seconds]

set block  [ord::get_db_block]
set output $::env(OUTPUT)

proc hand_on_input {reason} {
  puts "eco_touch: $reason, so the input is handed on"
  file copy -force $::env(INPUT) $::env(OUTPUT)
  # file copy keeps the source's date, which is older than the stage's stamp, so
  # make would run the stage again in a later invocation (it did in r14's
  # own checks)
  file mtime $::env(OUTPUT) [clock seconds]
  exit
}

# Slacks in ns; report_figures gives them in seconds
proc ns {value} {
  return [format %.3f [expr {$value * 1e9}]]
}
lassign $initial setup_in hold_in slews_in
if {$slews_in == 0} {
  hand_on_input "no slew miss at ss"
}

# ----------------------------------------------------------------------------
# Buffers on the nets over the limit
# ----------------------------------------------------------------------------

# Nets within 2% of the limit (10 ps) are taken as well, where they have
# the slack that ECO_ROUTE_SLACK asks for. Sign-off's extraction of r14
# gave the same slew at ss, to 0.1 ps, as the ECO stage's own on each of
# the 2,565 data pins above 0.38 ns.
set slew_margin 2
lassign [slew_margin_nets ss_100C_1v60 $slew_margin $::env(ECO_ROUTE_SLACK)] over near
set targets [concat $over $near]
puts "eco_touch: [llength $over] nets over the slew limit at ss and [llength $near] within\
  $slew_margin% of it"
set cells_before [cell_state]
set pins_before  [net_pins]

global_route -start_incremental
set straight [buffer_detours $targets]
if {[llength $straight]} {
  buffer_long_routes $straight $straight
}

# Only new and resized cells move (repair_net also sizes a net's driver)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement
mark "touch legalization"

# Nets whose pins changed or moved lose their wires; nets whose wires
# cross a new, resized or moved cell are routed again as well
set changed {}
set boxes {}
dict for {name state} [cell_state] {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} continue
  dict set changed $name 1
  set box [[$block findInst $name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set dirty {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    lappend dirty $name
    continue
  }
  foreach pin $pins {
    if {[dict exists $changed [lindex $pin 0]]} {
      lappend dirty $name
      break
    }
  }
}
foreach name $dirty {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set access_boxes {}
foreach name $access_pins {
  set pin [$block findITerm $name]
  if {$pin eq "NULL"} {
    error "eco_touch: DRT-1231 pin $name is not in the database"
  }
  set box [[$pin getInst] getBBox]
  lappend access_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Pins reached on met1 alone
# In r13, r14 and r16 the first route stopped with DRT-1231 on RESET_B of an
# sdfrbp_1 in MX, whose one access point is a met1 via under other nets'
# wires. Neither the pin's net nor any net over it was among the nets routed
# again, and the nearest of those ran 130 um away, so the pins that can stop
# the route are not known before it. The wires over every such pin are
# therefore taken off before the first route, as a restart does for the
# pin that stopped it.
set single_access 0
foreach inst [$block getInsts] {
  set kind [list [[$inst getMaster] getName] [$inst getOrient]]
  foreach entry $::env(TOUCH_ACCESS_CELLS) {
    lassign [split $entry :] master orient term
    if {$kind ne [list $master $orient]} continue
    set pin [$inst findITerm $term]
    set points [$pin getPrefAccessPoints]
    if {[llength $points] != 1 || [[[lindex $points 0] getLayer] getName] ne "met1"} continue
    set box [$inst getBBox]
    lappend access_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr single_access
  }
}
set over_cells [lsort -unique [concat [nets_over $boxes $::env(ECO_CELL_CLEARANCE)] \
  [nets_over $access_boxes $::env(ECO_ACCESS_CLEARANCE)] $marker_nets]]
foreach name $over_cells {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  set pin [lindex [$net getITerms] 0]
  if {$pin ne ""} {
    reconnect $pin $net
  }
}
puts "eco_touch: [dict size $changed] cells added, resized or moved, [llength $dirty] nets\
  with changed or moved pins, [llength $over_cells] nets over those cells and\
  [llength $access_pins] pins without access and $single_access reached on met1 alone, and\
  [llength $marker_nets] marker nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_3_eco_congestion.rpt
mark "touch global_route"

route_clean touch
mark "touch detailed_route"
# A route that is not clean here is handed on at once: each antenna pass
# routes again under the same bound, and in r14 one such pass (16 minutes)
# followed a route that had stood at 171 markers through its clean-up pass,
# and ended at 171 again
set markers [marker_count $::env(REPORTS)/5_3_eco_drc.rpt]
if {$markers > 0} {
  hand_on_input "the touch's route ends with $markers routing violations"
}
for {set pass 1} {$pass <= $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr pass} {
  repair_antennas_with_read_nets
  global_connect
  route_clean "touch antenna pass $pass"
  mark "touch antenna pass $pass"
}
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set markers  [marker_count $::env(REPORTS)/5_3_eco_drc.rpt]
set antennas [check_antennas -report_file $::env(REPORTS)/5_3_eco_antenna.rpt]
if {$markers > 0 || $antennas > 0} {
  hand_on_input "the touch ends with $markers routing and $antennas antenna violations"
}
set touched [file rootname $output]_touched.odb
write_db $touched
extract_corners $touched
mark "touch extraction"
lassign [report_figures touch] setup hold slews
if {($setup < 0 && $setup < $setup_in) || ($hold < 0 && $hold < $hold_in)} {
  hand_on_input "the touch leaves setup at [ns $setup] ns and hold at [ns $hold] ns\
    against [ns $setup_in] and [ns $hold_in] ns"
}
if {$slews >= $slews_in} {
  hand_on_input "the touch leaves $slews slew misses at ss against $slews_in"
}
file copy -force $touched $output
# file copy keeps the source's date, which is older than the stage's stamp, so
# make would run the stage again in a later invocation (it did in r14's
# own checks)
file mtime $output [clock seconds]
puts "eco_touch: slew misses at ss $slews_in -> $slews, setup [ns $setup_in] -> [ns $setup] ns,\
  hold [ns $hold_in] -> [ns $hold] ns"
mark done
