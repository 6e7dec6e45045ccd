# ============================================================================
# eco.tcl : slew, setup and hold repair on the routed database
# ============================================================================

source flow/setup.tcl

set reports $::env(REPORTS)
set block   [ord::get_db_block]
set started [clock seconds]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc mark {step} {
  puts "eco: $step at [expr {[clock seconds] - $::started}] s"
}

# Parasitics as sign-off extracts them, with the kit's max rules at ss and
# its min rules at ff. Extraction rewrites the wires that it reads (the
# router then stops on DRT-1010), so it runs on the written database in
# sessions of its own, one for each corner.
proc extract_corners {database} {
  set folder [file rootname $::env(OUTPUT)]_parasitics
  file mkdir $folder
  set jobs {}
  foreach {corner rules} {ss_100C_1v60 max ff_n40C_1v95 min} {
    lappend jobs [open |[list env INPUT=$database CORNER=$corner VIEWS_DIR=$folder \
      EXTRACTION_RULES=$::env(RCX_RULES).$rules.calibre \
      openroad -exit -no_splash -threads 1 scripts/views_spef.tcl 2>@1] r]
  }
  foreach job $jobs {
    puts -nonewline [read $job]
    close $job
  }
  set top [[ord::get_db_block] getName]
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $folder/${top}_$corner.spef
  }
}

# Pins over the SDC's max transition at one corner, as data and clock counts
proc slew_violations {scene file} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $scene -max_count 1000000 -no_line_splits
  set text [sta::redirect_string_end]
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      dict set pins $name 1
    }
  }
  set data  0
  set clock 0
  foreach name [dict keys $pins] {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [sta::is_clock $pin]} { incr clock } else { incr data }
  }
  return [list $data $clock]
}

proc report_figures {label} {
  set slews [slew_violations ss_100C_1v60 $::env(REPORTS)/5_3_eco_${label}_slew.rpt]
  sta::redirect_string_begin
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  set text [sta::redirect_string_end]
  append text "slew violations at ss_100C_1v60: [lindex $slews 0] data pins, [lindex $slews 1] clock pins\n"
  set channel [open $::env(REPORTS)/5_3_eco_$label.rpt w]
  puts -nonewline $channel $text
  close $channel
  puts "eco: $label"
  puts -nonewline $text
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [lindex $slews 0]]
}

# Macro outputs over their capacitance limit at ss on the extracted
# parasitics get a buffer outside the macro's edge beside the pin, which
# leaves the pin only a short stub. repair_design reports such misses but
# buffers on its own estimate of the wire, which shows none: the two read
# data pins over the limit in r08 were 10 to 20 um from their register and
# carried up to 11 fF of coupling from a parallel run.
proc buffer_macro_outputs {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -scenes ss_100C_1v60 -max_count 1000000 -no_line_splits
  set text [sta::redirect_string_end]
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || ![$pin is_driver]} continue
    set iterm [sta::sta_to_db_pin $pin]
    set inst  [$iterm getInst]
    if {![[$inst getMaster] isBlock] || [[$iterm getNet] isDoNotTouch]} continue
    set box  [$iterm getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge [$inst getBBox]
    set gap  [expr {$::env(ECO_PIN_BUFFER_GAP) * $unit}]
    # Out through the nearest edge of the macro
    set sides [list \
      [list [expr {$y - [$edge yMin]}] $x [expr {[$edge yMin] - $gap}]] \
      [list [expr {[$edge yMax] - $y}] $x [expr {[$edge yMax] + $gap}]] \
      [list [expr {$x - [$edge xMin]}] [expr {[$edge xMin] - $gap}] $y] \
      [list [expr {[$edge xMax] - $x}] [expr {[$edge xMax] + $gap}] $y]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] -> bx by
    set net [get_name [$pin net]]
    insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -net [get_nets $net] \
      -location [list [expr {double($bx) / $unit}] [expr {double($by) / $unit}]] \
      -buffer_name eco_pin_buffer_$count
    puts "eco: $name drives $net over its capacitance limit, buffered at\
      ([format %.1f [expr {double($bx) / $unit}]], [format %.1f [expr {double($by) / $unit}]])"
    incr count
  }
  return $count
}

# Data nets whose extracted slew at ss is over the limit, and those that
# come within the slew margin of it, from the pins that report_check_types
# lists in order of slack. The worst ratio of slew to limit of each net is
# kept in slew_ratio. A
# net that is not over the limit is taken only where its driver has more
# setup slack than min_slack: in the first trial of this step on r10's
# routed database two buf_8 on the 495 um enable net of the front clock
# gate left that path at -0.642 ns, where the input's worst was -0.048 ns.
proc slew_margin_nets {scene margin min_slack} {
  sta::redirect_string_begin
  report_check_types -max_slew -scenes $scene -max_count 20000 -digits 4 -no_line_splits
  set text [sta::redirect_string_end]
  set nets  {}
  set count 0
  set last  1
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\((?:VIOLATED|MET)\)} $line -> name limit slew]} continue
    incr count
    set last [expr {$slew > $limit * (1 - $margin / 100.0)}]
    if {!$last} break
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [sta::is_clock $pin] || [$pin net] eq "NULL"} continue
    # SRAM read data nets keep their one register at the pin
    if {[[sta::sta_to_db_net [$pin net]] isDoNotTouch]} continue
    if {$slew <= $limit} {
      set head   $pin
      set driver [[sta::sta_to_db_net [$pin net]] getFirstOutput]
      if {$driver ne "NULL"} {
        set head [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      }
      if {$head eq "NULL"} {
        error "eco: no timing pin for the driver of [get_full_name [$pin net]]"
      }
      if {[get_property $head slack_max] < $min_slack} continue
    }
    set net [get_full_name [$pin net]]
    if {![dict exists $nets $net]} {
      dict set nets $net [expr {$slew > $limit}]
      dict set ::slew_ratio $net [expr {$slew / $limit}]
    }
  }
  if {!$count} {
    error "eco: the slew report at $scene lists no pin"
  }
  if {$last} {
    error "eco: all $count pins of the slew report at $scene lie within the margin"
  }
  # Nets over the limit first, then those within the margin
  set over [dict keys [dict filter $nets value 1]]
  set near [dict keys [dict filter $nets value 0]]
  return [list $over $near]
}

# Long routes. The router detours nets through the band above lane 1's
# tiles: in r10 the 17 nets still over the limit after the ECO spanned 275
# to 526 um between their pins and ran 490 to 1,562 um as routed, 12 of
# them from a buf_8 in that band. repair_design judges a net on its Steiner estimate, which shows
# no miss on such a net, so it leaves it as routed. Each net whose
# extracted slew comes within ECO_ROUTE_SLEW_MARGIN of the limit is
# buffered on its Steiner tree with a wire length limit, short enough that
# a route three times as long stays under the limit.
#
# A net of the isolate list that repair_net leaves as it was gets an
# ECO_DETOUR_BUFFER beside its driver, which then drives only that buffer.
# repair_net adds no buffer where the Steiner tree is shorter than the
# length limit, and cannot size a driver that is already at its largest
# approved size: in r14 the touch left the Q nets of u_sched.done_set[5]
# and g_lane[1].u_lane.rd_data[21] (sdfxtp_4, 160 and 176 um between their
# pins, 552 and 521 um as routed) at 0.51 ns.
proc buffer_long_routes {nets {isolate {}}} {
  set block  [ord::get_db_block]
  set unit   [$block getDbUnitsPerMicron]
  set before [llength [get_cells *]]
  set count  0
  set gone   0
  set isolated 0
  foreach name $nets {
    # A net of a repeater that the round removed is gone
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      incr gone
      continue
    }
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    set state  {}
    if {$driver ne "NULL"} {
      set state [list [[[$driver getInst] getMaster] getName] [llength [[$driver getNet] getITerms]]]
    }
    rsz::repair_net_cmd $net [sta::distance_ui_sta $::env(ECO_ROUTE_WIRE_LENGTH)] \
      $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN)
    incr count
    if {$name ni $isolate || $driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    if {$state ne [list $master [llength [[$driver getNet] getITerms]]]} continue
    if {$master eq $::env(ECO_DETOUR_BUFFER)} {
      puts "eco: $name is left as it was, and its driver is already a $master"
      continue
    }
    lassign [$driver getAvgXY] ok x y
    if {!$ok} {
      set box [[$driver getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    insert_buffer -buffer_cell $::env(ECO_DETOUR_BUFFER) -net $net \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name eco_driver_buffer_$isolated
    puts "eco: $name is left as it was by repair_net, so its $master drives\
      a $::env(ECO_DETOUR_BUFFER) beside it"
    incr isolated
  }
  set added [expr {[llength [get_cells *]] - $before}]
  puts "eco: $count nets within the slew margin as routed ($gone others removed with\
    repeaters), $added buffers added on their Steiner trees at $::env(ECO_ROUTE_WIRE_LENGTH) um\
    or beside their drivers ($isolated)"
  return $added
}

# Detours. A net over the limit with one load, whose route leaves the box
# of its pins by more than ECO_DETOUR_REACH, gets buffers on its route. In
# r10 such nets climbed 300 to 400 um on met4 out of the band above lane
# 1's tiles to find horizontal room, and a buffer on the straight line
# between the pins (the Steiner tree) sat in the same band, so that each
# half was detoured again (a 190 um span routed over 1,073 um in the first
# trial of the step above).
#
# The buffers split the route into spans of equal length, measured along
# the wires from the driver, as many as bring each span's share of the slew
# under the limit less ECO_ROUTE_SLEW_MARGIN. A single buffer at the
# route's far point left the driver's span at 0.55 to 0.57 ns in r14 (the
# ECO round on net40298, then the touch on the span that remained).
proc buffer_detours {nets} {
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set reach [expr {$::env(ECO_DETOUR_REACH) * $unit}]
  set core  [$block getCoreArea]
  set share [expr {1 - $::env(ECO_ROUTE_SLEW_MARGIN) / 100.0}]
  set walker [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set piece  [odb::dbWirePathShape]
  set count  0
  set left   {}
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set dbnet  [sta::sta_to_db_net $net]
    set wire   [$dbnet getWire]
    set driver [$dbnet getFirstOutput]
    if {$wire eq "NULL" || $driver eq "NULL"} {
      lappend left $name
      continue
    }
    set xs {}
    set ys {}
    set loads {}
    foreach pin [$dbnet getITerms] {
      lassign [$pin getAvgXY] ok x y
      if {$ok} {
        lappend xs $x
        lappend ys $y
      }
      if {[$pin isInputSignal] && ![string match *__diode_* [[[$pin getInst] getMaster] getName]]} {
        lappend loads $pin
      }
    }
    # A buffer at one point of a tree with several loads would drive them
    # all from there: such nets go to the Steiner tree below
    lassign [$driver getAvgXY] driver_ok
    lassign [[lindex $loads 0] getAvgXY] load_ok
    if {[llength $loads] != 1 || !$driver_ok || !$load_ok} {
      lappend left $name
      continue
    }
    set load [lindex $loads 0]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]

    # Route as a graph of its path points, layers merged. A path can start
    # inside another path's segment, so each segment is split at every
    # point that lies on it.
    set far      0
    set points   {}
    set segments {}
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      set point [$path cget -point]
      set last  [list [$point getX] [$point getY]]
      dict set points $last 1
      while {[$walker getNextShape $piece]} {
        set point [$piece cget -point]
        set next  [list [$point getX] [$point getY]]
        lassign $next x y
        set out [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        set far [expr {max($far, $out)}]
        dict set points $next 1
        if {$next ne $last} {
          lappend segments [list $last $next]
        }
        set last $next
      }
    }
    set links {}
    foreach segment $segments {
      lassign $segment a b
      lassign $a ax ay
      lassign $b bx by
      set inside {}
      foreach node [dict keys $points] {
        lassign $node x y
        if {$x < min($ax, $bx) || $x > max($ax, $bx) || $y < min($ay, $by) || $y > max($ay, $by)} continue
        if {($bx - $ax) * ($y - $ay) != ($by - $ay) * ($x - $ax)} continue
        lappend inside [list [expr {abs($x - $ax) + abs($y - $ay)}] $node]
      }
      set inside [lsort -integer -index 0 $inside]
      foreach first [lrange $inside 0 end-1] second [lrange $inside 1 end] {
        set length [expr {[lindex $second 0] - [lindex $first 0]}]
        dict lappend links [lindex $first 1] [list [lindex $second 1] $length]
        dict lappend links [lindex $second 1] [list [lindex $first 1] $length]
      }
    }
    # Parts of the route also meet on a pin, an antenna diode's among them
    set grow [expr {$unit / 2}]
    foreach pin [$dbnet getITerms] {
      set box   [$pin getBBox]
      set ports {}
      foreach node [dict keys $points] {
        lassign $node x y
        if {$x >= [$box xMin] - $grow && $x <= [$box xMax] + $grow
            && $y >= [$box yMin] - $grow && $y <= [$box yMax] + $grow} {
          lappend ports $node
        }
      }
      foreach node [lrange $ports 1 end] {
        set first  [lindex $ports 0]
        set length [expr {abs([lindex $node 0] - [lindex $first 0]) + abs([lindex $node 1] - [lindex $first 1])}]
        dict lappend links $first [list $node $length]
        dict lappend links $node [list $first $length]
      }
    }
    if {$far < $reach || ![dict size $links]} {
      lappend left $name
      continue
    }

    # Path from the point nearest the driver to the one nearest the load
    set ends {}
    foreach pin [list $driver $load] {
      lassign [$pin getAvgXY] -> px py
      set best {}
      set gap  {}
      foreach node [dict keys $links] {
        set d [expr {abs([lindex $node 0] - $px) + abs([lindex $node 1] - $py)}]
        if {$gap eq "" || $d < $gap} {
          set gap  $d
          set best $node
        }
      }
      lappend ends $best
    }
    lassign $ends start finish
    set distance [dict create $start 0]
    set parent   [dict create]
    set open     [list $start]
    while {[llength $open]} {
      set node [lindex $open 0]
      set open [lrange $open 1 end]
      foreach link [dict get $links $node] {
        lassign $link other length
        set d [expr {[dict get $distance $node] + $length}]
        if {![dict exists $distance $other] || $d < [dict get $distance $other]} {
          dict set distance $other $d
          dict set parent $other $node
          lappend open $other
        }
      }
    }
    if {![dict exists $distance $finish]} {
      lappend left $name
      continue
    }
    set chain [list $finish]
    while {[lindex $chain 0] ne $start} {
      set chain [linsert $chain 0 [dict get $parent [lindex $chain 0]]]
    }
    set total [dict get $distance $finish]

    set ratio 1.0
    if {[dict exists $::slew_ratio $name]} {
      set ratio [dict get $::slew_ratio $name]
    }
    set spans [expr {max(2, int(ceil($ratio / $share)))}]
    for {set index 1} {$index < $spans} {incr index} {
      set goal [expr {$total * $index / double($spans)}]
      foreach node [lrange $chain 1 end] {
        set d [dict get $distance $node]
        if {$d >= $goal} break
      }
      set back [dict get $parent $node]
      set step [expr {$d - [dict get $distance $back]}]
      set t    [expr {$step > 0 ? ($d - $goal) / double($step) : 0}]
      set x [expr {round([lindex $node 0] + $t * ([lindex $back 0] - [lindex $node 0]))}]
      set y [expr {round([lindex $node 1] + $t * ([lindex $back 1] - [lindex $node 1]))}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
      # insert_buffer gives the driver's side a new net, so the net keeps
      # the load and takes each buffer in turn
      insert_buffer -buffer_cell $::env(ECO_DETOUR_BUFFER) -net $net \
        -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
        -buffer_name eco_detour_buffer_$count
      incr count
    }
    puts "eco: $name leaves its pins' box by [format %.0f [expr {double($far) / $unit}]] um\
      and runs [format %.0f [expr {double($total) / $unit}]] um, buffered in $spans spans"
  }
  puts "eco: $count buffers on detoured nets over the slew limit, at equal lengths of their routes"
  return $left
}

# Signal nets named in a violation report of the router, and the boxes of
# its markers in database units
proc violation_report {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set block [ord::get_db_block]
  set unit  [$block getDbUnitsPerMicron]
  set names {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set names $name 1
  }
  set boxes {}
  foreach {-> x0 y0 x1 y1} [regexp -all -inline \
      {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $unit)} }]
  }
  return [list [dict keys $names] $boxes]
}

# Signal nets with a wire or via shape that overlaps one of the boxes
# (database units), each box grown by a margin in um. The router takes the
# wires of nets that it is not asked to route as they are: in the first try
# of r09 a resized xnor2_2's met1 obstruction lay under another net's wire
# (a short that no iteration removed), and a reset pin that had not moved
# lost every access point under other nets' wires (DRT-1231). Such nets
# lose their wires and are routed again.
proc nets_over {boxes margin} {
  set block [ord::get_db_block]
  set grow  [expr {round($margin * [$block getDbUnitsPerMicron])}]
  set bin   20000
  set grid  {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set grown [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    lassign $grown x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend grid $bx,$by $grown
      }
    }
  }
  set names {}
  if {![dict size $grid]} { return $names }
  set walker [odb::dbWirePathItr]
  set path   [odb::dbWirePath]
  set piece  [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set hit 0
    $walker begin $wire
    while {!$hit && [$walker getNextPath $path]} {
      while {!$hit && [$walker getNextShape $piece]} {
        set shape [$piece cget -shape]
        set x0 [$shape xMin]
        set y0 [$shape yMin]
        set x1 [$shape xMax]
        set y1 [$shape yMax]
        for {set bx [expr {$x0 / $bin}]} {!$hit && $bx <= $x1 / $bin} {incr bx} {
          for {set by [expr {$y0 / $bin}]} {!$hit && $by <= $y1 / $bin} {incr by} {
            if {![dict exists $grid $bx,$by]} continue
            foreach box [dict get $grid $bx,$by] {
              lassign $box a0 b0 a1 b1
              if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
                set hit 1
                break
              }
            }
          }
        }
      }
    }
    if {$hit} { lappend names [$net getName] }
  }
  return $names
}

# A pin of an SRAM read data net can be reconnected only while the net is
# freed (ODB-0373), so the net is freed for that moment
proc reconnect {pin net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $pin disconnect
  $pin connect $net
  $net setDoNotTouch $kept
}

# Wires of the named nets removed inside an incremental global route, each
# net reconnected so that the global router routes it again
proc reroute_nets {names} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set pin [lindex [$net getITerms] 0]
    if {$pin ne ""} {
      reconnect $pin $net
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_3_eco_congestion.rpt
}

# One detailed route. The router can stop on a pin without access point
# (DRT-1231), also on a net that repair never touched: in the first try of
# r09 a reset pin whose cell and neighbours had not moved. The nets whose
# wires cross that cell, grown by a margin, are routed again, and the route
# runs again. A stage that sets route_restart hands the pins to that
# command instead, which runs the stage again in a new session.
# Extra detailed_route arguments; the touch stage bounds its iterations
if {![info exists ::route_limits]} {
  set ::route_limits {}
}
proc route_once {label} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS)/5_3_eco_drc.rpt -verbose 1 {*}$::route_limits} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {$message ne "DRT-1231" || $attempt > 3} {
      error $message
    }
    set boxes {}
    set pins  {}
    foreach {-> name} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      lappend pins $name
      set pin [$block findITerm $name]
      if {$pin eq "NULL"} {
        error "eco: $label, DRT-1231 on $name, which the database does not hold"
      }
      set box [[$pin getInst] getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[info exists ::route_restart]} {
      {*}$::route_restart $pins
    }
    set names [nets_over $boxes [expr {$attempt * $::env(ECO_ACCESS_CLEARANCE)}]]
    puts "eco: $label, DRT-1231 on [llength $boxes] pins, [llength $names] nets over their cells routed again"
    reroute_nets $names
  }
}

# Detailed routing until the router's report is clean: the nets named in
# its markers and the nets with wires over them are routed again, or handed
# to cleanup_restart where a stage sets it
proc route_clean {label} {
  set reports $::env(REPORTS)
  route_once $label
  for {set pass 1} {$pass <= $::env(ECO_CLEANUP_PASSES)} {incr pass} {
    lassign [violation_report $reports/5_3_eco_drc.rpt] named boxes
    if {![llength $boxes]} break
    set names [lsort -unique [concat $named [nets_over $boxes $::env(ECO_MARKER_CLEARANCE)]]]
    puts "eco: $label, clean-up pass $pass, [llength $boxes] markers, [llength $names] nets routed again"
    if {[info exists ::cleanup_restart]} {
      {*}$::cleanup_restart $names
    }
    reroute_nets $names
    route_once "$label, clean-up pass $pass"
    mark "$label clean-up pass $pass"
  }
}

# Markers in a violation report of the router
proc marker_count {file} {
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap pin [$net getITerms] {
      list [[$pin getInst] getName] [[$pin getMTerm] getName]
    }]]
  }
  return $pins
}

# The SRAM read data nets stay as built through every repair, but take
# antenna diodes: repair_antennas stops on a dont_touch net (ODB-0373 in
# run r13), so they are freed for each repair and kept again after it.
proc repair_antennas_with_read_nets {} {
  set read_nets {}
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [string match "dout1*" [[$pin getMTerm] getName]] && [$net isDoNotTouch]} {
        lappend read_nets $net
        foreach load [$net getITerms] {
          if {[[$load getMTerm] getName] eq "D"} { lappend registers [$load getInst] }
        }
      }
    }
  }
  foreach net $read_nets {
    $net setDoNotTouch 0
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30

  # The repair hands the cells beside its diodes back as PLACED, the fixed
  # read data registers among them
  foreach register $registers {
    $register setPlacementStatus FIRM
  }
  foreach net $read_nets {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------------
# Timing as routed
# ----------------------------------------------------------------------------

# Nets that repair changes fall back to placement estimates, while every
# other net keeps its extracted parasitics
estimate_parasitics -placement
extract_corners $::env(INPUT)
mark extraction
set figures [report_figures before]
set initial $figures

# ----------------------------------------------------------------------------
# Global routing settings
# ----------------------------------------------------------------------------

remove_fillers
set_global_routing_layer_adjustment met1 $::env(GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(GRT_ADJUST_MET4)

# ----------------------------------------------------------------------------
# Repair cells
# ----------------------------------------------------------------------------

# Data repair takes plain buffers only. Repair keeps a wire repeater's
# master free to change among the cells of its function, so the repeaters
# of the earlier stages were sized to clkbuf_1 despite the buffer list.
# It also strings the weakest buffer along long wires, fifteen buf_1 of
# 0.17 ns each on one path, so buf_1 is left out here as well.
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkdlybuf*
  */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__buf_1}]

# ----------------------------------------------------------------------------
# Repair rounds
# ----------------------------------------------------------------------------

# Another round runs only where routing left misses that repair can reach
# (setup, hold, or more slew misses than repair itself left), and only while
# each round reduces them
set kept    $::env(INPUT)
set dropped 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set kept_cells [llength [get_cells {sram_pin_buffer_* sram_clock_buffer_* sram_clock_driver_*}]]
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set cells_before [cell_state]
  set pins_before  [net_pins]
  set long_routes [slew_margin_nets ss_100C_1v60 $::env(ECO_ROUTE_SLEW_MARGIN) $::env(ECO_ROUTE_SLACK)]

  # Clock buffers and buf_1 wire repeaters that earlier repair left on
  # failing data paths are removed, so that repair_design buffers those
  # wires afresh. The list must not be empty, since remove_buffers without
  # an argument removes every buffer.
  set repeaters {}
  foreach end [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN) \
      -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [[$end path] pins] {
      set cell [[$pin instance] liberty_cell]
      if {$cell eq "NULL" || [sta::is_clock $pin]} continue
      set name [get_full_name [$pin instance]]
      if {[string match sky130_fd_sc_hd__clkbuf_* [get_name $cell]]
          || ([get_name $cell] eq "sky130_fd_sc_hd__buf_1" && [string match wire* $name])} {
        dict set repeaters $name 1
      }
    }
  }
  puts "eco: round $round, [dict size $repeaters] clock buffers and buf_1 repeaters on failing data paths"
  set merged {}
  foreach name [dict keys $repeaters] {
    foreach pin [[$block findInst $name] getITerms] {
      if {[$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL"} { lappend merged [[$pin getNet] getName] }
    }
  }
  if {[dict size $repeaters]} {
    remove_buffers {*}[dict keys $repeaters]
  }

  # The global router cannot merge nets on the routes that it reads back
  # from the database (GRT-0703), so the buffers above go before it watches
  # the edits, and each merged net is reconnected to mark it for routing.
  # For the same reason repair_timing removes no buffer.
  global_route -start_incremental
  foreach name [lsort -unique $merged] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set pin [lindex [$net getITerms] 0]
    reconnect $pin $net
  }

  # Electrical, setup at ss, hold at ff
  buffer_macro_outputs
  lassign $long_routes over near
  set straight [buffer_detours $over]
  buffer_long_routes [concat $straight $near] $straight
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  mark "round $round repair_design"
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -max_passes $::env(REPAIR_PASSES) -skip_buffer_removal
  mark "round $round repair_timing -setup"
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -allow_setup_violations
  mark "round $round repair_timing -hold"
  set repair_left [lindex [slew_violations ss_100C_1v60 $reports/5_3_eco_round_${round}_repair_slew.rpt] 0]
  puts "eco: round $round, $repair_left data pins over the slew limit after repair"

  if {[llength [get_cells {sram_pin_buffer_* sram_clock_buffer_* sram_clock_driver_*}]] != $kept_cells} {
    error "eco: repair removed an SRAM pin or clock buffer"
  }

  # Legalize with only new and resized cells free to move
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
  mark "round $round legalization"

  # Nets whose pins changed or moved
  set cells_after [cell_state]
  set changed {}
  array set edits {added 0 resized 0 moved 0 removed 0}
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      incr edits(added)
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
      incr edits(resized)
    } elseif {[dict get $cells_before $name] ne $state} {
      incr edits(moved)
    } else {
      continue
    }
    dict set changed $name 1
  }
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} { incr edits(removed) }
  }
  set pins_after [net_pins]
  set dirty {}
  dict for {name pins} $pins_after {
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

  # The tree must come through repair as built. A clock net is rerouted
  # only where repair resized one of its registers.
  set touched {}
  set resized_sinks 0
  foreach name $dirty {
    set net [$block findNet $name]
    set clocked [dict exists $clock_nets $name]
    foreach pin [$net getITerms] {
      set timed [sta::find_pin [[$pin getInst] getName]/[[$pin getMTerm] getName]]
      if {$timed ne "NULL" && [sta::is_clock $timed]} { set clocked 1 }
    }
    if {!$clocked} continue
    set driver [$net getFirstOutput]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]
        || ($driver ne "NULL" && [dict exists $changed [[$driver getInst] getName]])} {
      lappend touched $name
    } else {
      incr resized_sinks
    }
  }
  if {[llength $touched]} {
    error "eco: repair changed [llength $touched] clock nets: [lrange $touched 0 9]"
  }
  puts "eco: round $round, $resized_sinks clock nets rerouted for resized registers"

  set destroyed 0
  foreach name $dirty {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }

  # Nets whose wires cross a new, resized or moved cell are routed again
  # too, clock nets among them (their cells and pins stay as built)
  set boxes {}
  foreach name [dict keys $changed] {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set crossing 0
  set crossing_clocks 0
  set over [expr {$::env(ECO_FULL_ROUTE) ? {} : [nets_over $boxes $::env(ECO_CELL_CLEARANCE)]}]
  foreach name $over {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    set pin [lindex [$net getITerms] 0]
    if {$pin ne ""} {
      reconnect $pin $net
    }
    incr crossing
    if {[dict exists $clock_nets $name]} { incr crossing_clocks }
  }
  puts "eco: round $round, $edits(added) cells added, $edits(resized) resized, $edits(moved) moved,\
    $edits(removed) removed, [llength $dirty] nets to route, $destroyed wires removed,\
    $crossing nets over changed cells routed again ($crossing_clocks of them clock nets)"

  global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
  mark "round $round global_route"

  # With ECO_FULL_ROUTE every signal wire goes, and the router routes the
  # whole design again on the global routes, as in the detailed routing
  # stage. Rerouting only the edited nets and those over edited cells
  # (ECO_FULL_ROUTE = 0) left 45,118 violations after the router's first
  # iteration on r09's database, against 4,709 without the nets over cells.
  if {$::env(ECO_FULL_ROUTE)} {
    set removed 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
    puts "eco: round $round, all $removed signal wires removed for a full detailed route"
  }

  route_clean "round $round"
  mark "round $round detailed_route"

  # Antennas on the new wires, as in the detailed routing stage
  for {set pass 1} {$pass <= $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr pass} {
    repair_antennas_with_read_nets
    global_connect
    route_clean "round $round antenna pass $pass"
    mark "round $round antenna pass $pass"
  }
  global_connect

  # A round that does not route clean is dropped: the stage then hands on
  # the last clean database, the routed input or an earlier round
  set markers  [marker_count $reports/5_3_eco_drc.rpt]
  set antennas [check_antennas]
  if {$markers > 0 || $antennas > 0} {
    puts "eco: round $round ends with $markers routing violations and $antennas antenna\
      violations, so its edits are dropped"
    set dropped $round
    break
  }

  # Timing as rerouted. A round that leaves a setup or hold miss worse than
  # the routed input's is dropped as well: on r09's database one round
  # took the slew misses at ss from 473 to 167 data pins, but the clock
  # gate enable of the front end went from +0.055 to -0.144 ns of setup,
  # 0.22 ns below repair's estimate after the new routes.
  set round_db [file rootname $::env(OUTPUT)]_round_$round.odb
  write_db $round_db
  extract_corners $round_db
  mark "round $round extraction"
  set previous $figures
  set figures [report_figures round_$round]
  lassign $figures setup hold slews
  lassign $initial setup_in hold_in
  if {($setup < 0 && $setup < $setup_in) || ($hold < 0 && $hold < $hold_in)} {
    puts "eco: round $round leaves setup at [format %.3f [expr {$setup * 1e9}]] ns and hold at\
      [format %.3f [expr {$hold * 1e9}]] ns against [format %.3f [expr {$setup_in * 1e9}]] and\
      [format %.3f [expr {$hold_in * 1e9}]] ns\
      routed, so its edits are dropped"
    set dropped $round
    break
  }
  set kept $round_db
  if {$setup >= 0 && $hold >= 0 && $slews <= $repair_left} break
  if {$slews >= [lindex $previous 2] && $setup <= [lindex $previous 0]} {
    puts "eco: round $round reduced no miss, so no further round runs"
    break
  }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

if {$dropped} {
  file copy -force $kept $::env(OUTPUT)
  # file copy keeps the source's date, which is older than the stage's stamp, so
  # make would run the stage again in a later invocation (it did in r14's
  # own checks)
  file mtime $::env(OUTPUT) [clock seconds]
  puts "eco: round $dropped dropped, [file tail $kept] handed on"
  mark done
  exit
}

# With no round the routed database passes through unchanged
if {$::env(ECO_ROUNDS) > 0} {
  set markers [marker_count $reports/5_3_eco_drc.rpt]
} else {
  set markers "no new"
}
set antennas [check_antennas -report_file $reports/5_3_eco_antenna.rpt]
puts "eco: $markers routing violations, $antennas antenna violations"

report_design_area
mark done

write_db $::env(OUTPUT)
