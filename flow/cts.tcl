# ============================================================================
# cts.tcl : clock gates placed at their loads, clock tree
# ============================================================================

source flow/setup.tcl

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
# clock pins are joined after the tree to the leaf net of the registers that
# capture their read data, which have only the macro's hold time as margin.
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
# Macro clock pins on the capture registers' leaf
# ----------------------------------------------------------------------------

foreach entry $macro_clocks {
  lassign $entry pin capture
  set leaves [dict create]
  foreach flop $capture {
    dict incr leaves [[[$flop findITerm CLK] getNet] getName]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  $pin connect [$block findNet $leaf]
  puts "cts: [[$pin getInst] getName]/[[$pin getMTerm] getName] on $leaf"
}

# ----------------------------------------------------------------------------
# Propagated clocks and legal placement
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
repair_clock_nets
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $::env(OUTPUT)
