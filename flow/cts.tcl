# ============================================================================
# cts.tcl : clock gates placed at their loads, clock tree
# ============================================================================

source flow/setup.tcl

# The tree frees the clock-class cells, and the approved list is applied
# again after, since freeing them also freed clkinv_16, which is not on it
unset_dont_use [get_lib_cells $clock_cells]
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock gates at the centre of their registers
# ----------------------------------------------------------------------------

# Each unit's gate roots its own subtree, so the trunk from the pin runs to
# the gates and the tree builder only completes the leaves
foreach inst [$block getInsts] {
  if {![string match "*sdlclkp*" [[$inst getMaster] getName]]} continue
  set sum_x 0
  set sum_y 0
  set count 0
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink isOutputSignal]} continue
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  puts [format "cts: gate %-36s at (%.1f, %.1f) for %d loads" [$inst getName] \
    [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}] $count]
}
detailed_placement

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the macros a shorter tree of their own. Their
# clock pins are joined after the tree to the branch of the registers that
# capture their read data, one stage ahead of those registers (see below).
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  # Repair may have buffered the read data, so buffers are walked through
  set capture {}
  set nets {}
  foreach pin [$inst getITerms] {
    if {[string match "dout1*" [[$pin getMTerm] getName]] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  while {$nets ne {}} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        if {[$cell findITerm CLK] ne "NULL"} {
          lappend capture $cell
        } elseif {[string match "*__buf_*" [[$cell getMaster] getName]]} {
          lappend next [[$cell findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  if {$capture eq {}} {
    error "cts: [$inst getName] has no capture registers"
  }
  foreach name {clk0 clk1} {
    set pin [$inst findITerm $name]
    lappend macro_clocks [list $pin $capture]
    $pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

set_wire_rc -clock -layer met4
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none

# ----------------------------------------------------------------------------
# Sinks off the branch nets
# ----------------------------------------------------------------------------

# A register left over when the clusters near it are full forms a cluster
# of one, which the tree builder joins to the branch net without a leaf
# buffer. The latency balancing leaves a clock gate on a net that also feeds
# another gate's delay chain. Such a pin takes the slow slew of a net that
# spans many buffers, so it gets a leaf buffer of its own at the pin.
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 0]]
set nets [list [$block findNet clk] [$block findNet apb_pclk]]
set count 0
while {$nets ne {}} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set sinks {}
  set branch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clk)?(buf|inv)_} $master]} {
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      # Dummy loads of the tree builder drive nothing
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        set branch 1
      }
      continue
    }
    if {[string match "*sdlclkp*" $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
    lappend sinks $iterm
  }
  if {!$branch} continue

  foreach sink $sinks {
    set buffer [odb::dbInst_create $block $leaf_master clock_leaf_buffer_$count]
    set leaf   [odb::dbNet_create $block clock_leaf_buffer_${count}_x]
    $leaf setSigType CLOCK
    $sink disconnect
    $sink connect $leaf
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $leaf
    $buffer setLocation {*}[[$sink getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "cts: [[$sink getInst] getName]/[[$sink getMTerm] getName] off [$net getName] onto its own leaf buffer"
    incr count
  }
}
puts "cts: $count sinks moved off branch nets"

# ----------------------------------------------------------------------------
# Leaf buffers fed in small groups
# ----------------------------------------------------------------------------

# The tree builder ends each branch on a net that feeds up to 15 leaf
# buffers across some 200 um, where the slew at the slow corner is near
# 1 ns. Each such net feeds its leaf buffers through one buffer per group of
# nearby leaves instead, so every leaf keeps the same number of stages.
proc nearby_groups {buffers size} {
  if {[llength $buffers] <= $size} {
    return [list $buffers]
  }
  set xs {}
  set ys {}
  foreach buffer $buffers {
    lassign [$buffer getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap buffer $buffers {list $buffer [lindex [$buffer getLocation] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [nearby_groups [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}] $size] \
    [nearby_groups [lmap entry [lrange $sorted $half end] {lindex $entry 0}] $size]]
}

# A leaf buffer drives registers, and no further buffer or gate
proc leaf_buffer {inst} {
  if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match "*sdlclkp*" [[$load getMaster] getName]]} {
      return 0
    }
    if {[regexp {__(clk)?(buf|inv)_} [[$load getMaster] getName]]} {
      # Dummy loads drive nothing
      set output [$load findITerm X]
      if {$output eq "NULL"} {
        set output [$load findITerm Y]
      }
      if {[$output getNet] ne "NULL"} {
        return 0
      }
      continue
    }
    incr sinks
  }
  return [expr {$sinks > 0}]
}

set group_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set nets [list [$block findNet clk] [$block findNet apb_pclk]]
set bottom {}
while {$nets ne {}} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set leaves {}
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*sdlclkp*" $master]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[leaf_buffer $inst]} {
        lappend leaves $inst
      } else {
        lappend nets [$output getNet]
        incr others
      }
    }
  }
  if {[llength $leaves] > 1 && !$others} {
    lappend bottom [list $net $leaves]
  }
}

set count 0
foreach entry $bottom {
  lassign $entry net leaves
  foreach group [nearby_groups $leaves $::env(CTS_LEAF_GROUP)] {
    set sum_x 0
    set sum_y 0
    foreach leaf $group {
      lassign [$leaf getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $group_master clock_group_buffer_$count]
    set output [odb::dbNet_create $block clock_group_buffer_${count}_x]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach leaf $group {
      [$leaf findITerm A] disconnect
      [$leaf findITerm A] connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr count
  }
}
puts "cts: [llength $bottom] branch ends feed their leaf buffers through $count group buffers"

# ----------------------------------------------------------------------------
# Macro clock pins beside the capture registers' leaf
# ----------------------------------------------------------------------------

# Point halfway along a route from (x, y) to a pin on a macro's edge that
# runs around the macro's halo, and the route's length
proc halfway_around {macro x y pin_x pin_y} {
  set halo [expr {round($::env(MACRO_HALO) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set box [$macro getBBox]
  set left   [expr {[$box xMin] - $halo}]
  set bottom [expr {[$box yMin] - $halo}]
  set right  [expr {[$box xMax] + $halo}]
  set top    [expr {[$box yMax] + $halo}]
  set width  [expr {$right - $left}]
  set height [expr {$top - $bottom}]
  set around [expr {2 * ($width + $height)}]

  # Position on the outline, counterclockwise from the lower left corner
  set position {{px py} {
    upvar left left bottom bottom right right top top width width height height
    set distances [list [expr {abs($py - $bottom)}] [expr {abs($px - $right)}] [expr {abs($py - $top)}] [expr {abs($px - $left)}]]
    set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $side {
      0 { return [expr {$px - $left}] }
      1 { return [expr {$width + $py - $bottom}] }
      2 { return [expr {$width + $height + $right - $px}] }
      3 { return [expr {2 * $width + $height + $top - $py}] }
    }
  }}
  set point {{along} {
    upvar left left bottom bottom right right top top width width height height around around
    set along [expr {fmod($along + $around, $around)}]
    if {$along <= $width} { return [list [expr {$left + $along}] $bottom] }
    set along [expr {$along - $width}]
    if {$along <= $height} { return [list $right [expr {$bottom + $along}]] }
    set along [expr {$along - $height}]
    if {$along <= $width} { return [list [expr {$right - $along}] $top] }
    return [list $left [expr {$top - ($along - $width)}]]
  }}

  # The route reaches the outline at the nearest point to the start, then
  # follows the outline the shorter way to the pin
  set near_x [expr {min(max($x, $left), $right)}]
  set near_y [expr {min(max($y, $bottom), $top)}]
  if {$near_x > $left && $near_x < $right && $near_y > $bottom && $near_y < $top} {
    set near_y [expr {$near_y - $bottom < $top - $near_y ? $bottom : $top}]
  }
  set straight [expr {abs($x - $near_x) + abs($y - $near_y)}]
  set from [apply $position $near_x $near_y]
  set to   [apply $position $pin_x $pin_y]
  set step [expr {fmod($to - $from + $around, $around)}]
  set direction 1
  if {$step > $around / 2} {
    set step [expr {$around - $step}]
    set direction -1
  }
  set length [expr {$straight + $step}]
  set half [expr {$length / 2.0}]
  if {$half <= $straight} {
    set share [expr {$straight ? $half / $straight : 0}]
    set middle [list [expr {round($x + ($near_x - $x) * $share)}] [expr {round($y + ($near_y - $y) * $share)}]]
  } else {
    set middle [lmap value [apply $point [expr {$from + $direction * ($half - $straight)}]] {expr {round($value)}}]
  }
  return [list {*}$middle $length]
}

# Each clock pin gets its own buffer, fed from the input net of the group
# buffer above the leaf buffer of most capture registers. A near pin then
# leads those registers by one buffer (about 0.3 ns at ss and 0.11 ns at
# ff), and a far pin, with its driver, has as many stages as they do. The
# read setup gains that lead and the capture hold gives it up. Both pins of
# a macro have the same capture registers, so they take the same tap. A tap
# on the leaf buffer's input net gives no lead, and a pin fed without its
# own buffer breaks the clock slew limit (0.58 ns in r08).
set clock_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set count 0
set drivers 0
foreach entry $macro_clocks {
  lassign $entry pin capture
  set leaves [dict create]
  foreach flop $capture {
    dict incr leaves [[[$flop findITerm CLK] getNet] getName]
  }
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  set leaf_buffer NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set leaf_input [[$leaf_buffer findITerm A] getNet]
  set group_buffer [[$leaf_input getFirstOutput] getInst]
  if {![string match clock_group_buffer_* [$group_buffer getName]]} {
    error "cts: the leaf buffer [$leaf_buffer getName] of [[$pin getInst] getName] is driven by\
      [$group_buffer getName], not by a group buffer"
  }
  set parent [[$group_buffer findITerm A] getNet]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # A pin far from the feed (a clock pin on the macro's far side, or a tile
  # away from its capture registers) gets a driver of its own beside the
  # feed's buffer. In r08 one group buffer drove two such wires of about
  # 1 mm with four leaf buffers, and its output reached 0.58 ns at ss,
  # over the 0.5 ns limit, at every pin on that net. Such a pin's buffer is
  # placed halfway along the route around the macro, since in r14 the
  # driver alone drove 700 um around the macro (0.504 ns at the buffer
  # extracted), and a buffer halfway in a straight line left a 0.48 ns
  # wire around the macro on global-route estimates. A driver halfway
  # would load the feed, which also clocks capture registers, with several
  # such wires.
  # The buffer of a near pin and the driver of a far one stand at the group
  # buffer, so that the tap's net, which also feeds the group buffers, carries
  # no long wire and the route around the macro does not grow. With the
  # buffer at the pin, the tap nets of lanes 0 and 1 read 0.33 to 0.38 ns
  # at ss on placement estimates.
  set source $parent
  lassign [$group_buffer getLocation] feed_x feed_y
  set buffer_x $feed_x
  set buffer_y $feed_y
  lassign [halfway_around [$pin getInst] $feed_x $feed_y $pin_x $pin_y] middle_x middle_y reach
  if {$reach > $::env(SRAM_CLOCK_REACH) * [$block getDbUnitsPerMicron]} {
    set driver [odb::dbInst_create $block $group_master sram_clock_driver_$count]
    set source [odb::dbNet_create $block sram_clock_driver_${count}_x]
    $source setSigType CLOCK
    [$driver findITerm A] connect $parent
    [$driver findITerm X] connect $source
    $driver setLocation $feed_x $feed_y
    $driver setPlacementStatus PLACED
    set buffer_x $middle_x
    set buffer_y $middle_y
    incr drivers
  }

  set buffer [odb::dbInst_create $block $clock_master sram_clock_buffer_$count]
  set net    [odb::dbNet_create $block sram_clock_buffer_${count}_x]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $pin connect $net
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName]/[[$pin getMTerm] getName] beside [$leaf getName], tap [$parent getName]\
    above [$group_buffer getName], from [$source getName],\
    [format %.0f [expr {$reach / double([$block getDbUnitsPerMicron])}]] um from the feed"
  incr count
}
puts "cts: $drivers of $count macro clock pins driven from their own buffer at the feed"
global_connect

# ----------------------------------------------------------------------------
# Propagated clocks and legal placement
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_clock_nets

# ----------------------------------------------------------------------------
# Clock port buffers
# ----------------------------------------------------------------------------

# The tree's root buffer stands at the centre of its loads, far from the
# pin, so a strong buffer at each clock pin drives the wire to it
set port_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
foreach clock_port {clk apb_pclk} {
  set port_net [$block findNet $clock_port]
  set buffer [odb::dbInst_create $block $port_master ${clock_port}_port_buffer]
  set net    [odb::dbNet_create $block ${clock_port}_port_buffer_x]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  set box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Long clock spans
# ----------------------------------------------------------------------------

# Nets of the built tree, from the clock ports through buffers and gates
proc tree_nets {} {
  set block [ord::get_db_block]
  set nets [list [$block findNet clk] [$block findNet apb_pclk]]
  set tree {}
  while {$nets ne {}} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "*sdlclkp*" $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
        foreach output {X Y} {
          set pin [$inst findITerm $output]
          if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  return $tree
}

proc worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Loads split in halves along the longer side until each group spans no
# more than the reach
proc span_groups {loads reach} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || $width + $height <= $reach} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap load $loads {list $load [lindex [[$load getInst] getLocation] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [span_groups [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}] $reach] \
    [span_groups [lmap entry [lrange $sorted $half end] {lindex $entry 0}] $reach]]
}

proc centre {loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

# Placement estimates read long clock wires fast. In r14 the last delay
# buffer of the tree builder drove the gates of lane 1 and of the solver,
# 900 um apart, at 0.36 ns by the estimate after the tree and at 0.549 ns
# on extracted wires, so the target at ss is set that much under the
# 0.5 ns limit. A net over the target whose driver alone loads its input
# net is split into groups of nearby loads, each with a buffer halfway from
# that net's driver, in place of the old one, so that the loads keep their
# number of stages. A driver with one group of loads is moved halfway
# instead, and a shared driver is only resized.
# Clock wires are read on met3 here, as every later stage reads them
set_wire_rc -clock -layer met3
set reach [expr {$::env(CLOCK_SPAN_REACH) * $dbu}]
set strong [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set count 0
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set long {}
  foreach net [tree_nets] {
    if {[worst_slew $net] > $::env(CLOCK_SLEW_TARGET)} {
      lappend long $net
    }
  }
  set changed 0
  foreach net $long {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![regexp {__clkbuf_} [[[$output getInst] getMaster] getName]]} {
      continue
    }
    set driver [$output getInst]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set groups [span_groups $loads $reach]

    # Driver alone on a net driven by a cell
    set input  [[$driver findITerm A] getNet]
    set source [$input getFirstOutput]
    set inputs 0
    foreach iterm [$input getITerms] {
      if {[$iterm isInputSignal]} {
        incr inputs
      }
    }
    set free [expr {$source ne "NULL" && $inputs == 1}]
    if {$free} {
      lassign [[$source getInst] getLocation] from_x from_y
    } else {
      lassign [$driver getLocation] from_x from_y
    }

    if {[llength $groups] == 1} {
      lassign [centre $loads] to_x to_y
      set x [expr {($from_x + $to_x) / 2}]
      set y [expr {($from_y + $to_y) / 2}]
      lassign [$driver getLocation] driver_x driver_y
      if {$free && abs($x - $driver_x) + abs($y - $driver_y) > 10 * $dbu} {
        $driver setLocation $x $y
        puts "cts: [$driver getName] moved halfway from [[$source getInst] getName] to its [llength $loads] loads"
        incr changed
      } elseif {[$driver getMaster] ne $strong} {
        $driver swapMaster $strong
        puts "cts: [$driver getName] resized to [$strong getName]"
        incr changed
      }
      continue
    }

    # A split under a shared driver would add a stage to one branch only
    if {!$free} continue
    foreach group $groups {
      lassign [centre $group] to_x to_y
      set buffer [odb::dbInst_create $block [$driver getMaster] clock_span_buffer_$count]
      set branch [odb::dbNet_create $block clock_span_buffer_${count}_x]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm X] connect $branch
      foreach load $group {
        $load disconnect
        $load connect $branch
      }
      $buffer setLocation [expr {($from_x + $to_x) / 2}] [expr {($from_y + $to_y) / 2}]
      $buffer setPlacementStatus PLACED
      incr count
    }
    puts "cts: [$driver getName] replaced by [llength $groups] buffers halfway from [[$source getInst] getName] to its load groups"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr changed
  }
  if {!$changed} break
}
estimate_parasitics -placement
set long 0
foreach net [tree_nets] {
  set slew [worst_slew $net]
  if {$slew > $::env(CLOCK_SLEW_TARGET)} {
    puts [format "cts: %s at %.3f ns at ss, left as built" [$net getName] $slew]
    incr long
  }
}
puts "cts: $count buffers on long clock spans, $long nets over [format %.2f $::env(CLOCK_SLEW_TARGET)] ns"
set_wire_rc -clock -layer met4

# ----------------------------------------------------------------------------
# APB clock latency matched to the core clock
# ----------------------------------------------------------------------------

# In scan shift the tester drives both clocks in phase, and the functional
# paths between the domains are timed for hold. The APB tree is short, so
# a chain of buffers at its root brings its mean arrival up to the core
# clock's, within one buffer.
set corner ss_100C_1v60
set core_arrival [mean_clock_arrival clk $corner]
set root_net [$block findNet apb_pclk_port_buffer_x]
set chain_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_location [[$iterm getInst] getLocation]
  }
}
set stage 0
while {[mean_clock_arrival apb_pclk $corner] < $core_arrival - $::env(CLOCK_MATCH_TOLERANCE)} {
  if {$stage >= 40} {
    error "cts: the APB clock is still early after $stage delay buffers"
  }
  set buffer [odb::dbInst_create $block $chain_master apb_clock_delay_$stage]
  set net    [odb::dbNet_create $block apb_clock_delay_${stage}_x]
  $net setSigType CLOCK
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$root_location
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  incr stage
}
global_connect
detailed_placement
global_connect

# Legalizing spreads the stacked chain and adds wire between its stages, so
# the match is taken again on the legal placement, and stages come off the
# chain while the APB clock is late
estimate_parasitics -placement
set core_arrival [mean_clock_arrival clk $corner]
while {$stage > 0 && [mean_clock_arrival apb_pclk $corner] > $core_arrival + $::env(CLOCK_MATCH_TOLERANCE)} {
  incr stage -1
  set net [$block findNet apb_clock_delay_${stage}_x]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $root_net
  }
  odb::dbInst_destroy [$block findInst apb_clock_delay_$stage]
  odb::dbNet_destroy $net
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers on the APB clock, mean arrival %.3f ns against %.3f ns" \
  $stage [mean_clock_arrival apb_pclk $corner] $core_arrival]
check_placement

estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $::env(OUTPUT)
