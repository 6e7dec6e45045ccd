# ============================================================================
# stitch.tcl : scan chains stitched by placement
# ============================================================================

source flow/setup.tcl

set block        [ord::get_db_block]
set chain_count  $::env(SCAN_CHAINS)
set band_height  $::env(SCAN_BAND_HEIGHT)
set lockup_cell  $::env(SCAN_LOCKUP_CELL)

# ----------------------------------------------------------------------------
# Scan flops by clock domain and clock branch
# ----------------------------------------------------------------------------

# Follows a clock net up through the clock gates to the port that feeds it
proc clock_source {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "stitch: clock net [$net getName] has no driver"
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "stitch: cannot trace the clock through [$gate getName]"
    }
    set net [$input getNet]
  }
}

set branches [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set branch [$clock_net getName]
  if {![dict exists $domain_of $branch]} {
    dict set domain_of $branch [clock_source $clock_net]
  }
  dict lappend branches $branch $inst
}

set domains [lsort -unique [dict values $domain_of]]
puts "stitch: clock domains $domains"
dict for {branch insts} $branches {
  puts [format "stitch: branch %-28s %-9s %5d flops" $branch [dict get $domain_of $branch] [llength $insts]]
}

# ----------------------------------------------------------------------------
# Order within a branch
# ----------------------------------------------------------------------------

# Horizontal bands, walked in alternate directions, keep neighbours close
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The APB domain leads, so one chain changes domain once. Within a domain,
# each clock branch is walked whole to keep hold repair off the scan paths.
set dbu [$block getDbUnitsPerMicron]
set order {}
set apb_first [lsort -command {apply {{a b} {expr {($b eq "apb_pclk") - ($a eq "apb_pclk")}}}} $domains]
foreach domain $apb_first {
  foreach branch [lsort [dict keys $branches]] {
    if {[dict get $domain_of $branch] ne $domain} continue
    lappend order {*}[serpentine [dict get $branches $branch] [expr {int($band_height * $dbu)}]]
  }
}

# A synchronizer's first stage is followed by its own second stage, so that
# it feeds nothing else and no chain ends on it.
set position [dict create]
set index 0
foreach inst $order {
  dict set position [$inst getName] $index
  incr index
}
foreach inst $order {
  set name [$inst getName]
  if {![string match "*_sync.stage1_reg" $name]} continue
  set second [regsub {stage1_reg$} $name q_reg]
  if {![dict exists $position $second]} {
    error "stitch: $name has no second stage $second"
  }
  set order [lsearch -all -inline -not -exact $order [$block findInst $second]]
  set at [lsearch -exact $order $inst]
  set order [linsert $order [expr {$at + 1}] [$block findInst $second]]
}

# ----------------------------------------------------------------------------
# Chains of equal length
# ----------------------------------------------------------------------------

set total [llength $order]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set members [lrange $order $first [expr {$first + $length - 1}]]
  set last [lindex $members end]
  if {[string match "*_sync.stage1_reg" [$last getName]]} {
    error "stitch: chain $chain would end on [$last getName]"
  }
  lappend chains $members
  incr first $length
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

proc output_net {block inst} {
  set pin [$inst findITerm Q]
  if {[$pin getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return [$pin getNet]
}

proc flop_domain {inst} {
  global domain_of
  return [dict get $domain_of [[[$inst findITerm CLK] getNet] getName]]
}

set latch_master [[ord::get_db] findMaster $lockup_cell]
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE_CELL)]
set scan_enable [$block findNet scan_en]
if {$gate_master eq "NULL" || $scan_enable eq "NULL"} {
  error "stitch: no $::env(SCAN_OUT_GATE_CELL) in the library or no scan_en net"
}

set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report "# chain position instance domain"
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous_net $scan_in
  set previous_domain ""
  set position 0

  foreach inst [lindex $chains $chain] {
    set domain [flop_domain $inst]

    # Lockup latch, open while the launching clock is low
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockups"]
      set latch_net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_flop getLocation]
      $latch setPlacementStatus PLACED
      puts $report "$chain $position [$latch getName] lockup"
      incr position
      incr lockups
      set previous_net $latch_net
    }

    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous_net
    puts $report "$chain $position [$inst getName] $domain"
    incr position

    set previous_net [output_net $block $inst]
    set previous_domain $domain
    set previous_flop $inst
  }

  # The port's buffer takes the last flop in place of its tie
  set port_net [$scan_out getNet]
  set port_buffer NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "NULL"} {
    error "stitch: scan_out\[$chain\] has no driver"
  }
  # Outside scan shift the port is held low, as in the RTL, so the chain's
  # last register is no port register in functional mode
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  set gate_net [odb::dbNet_create $block "scan_out_gate_${chain}_x"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gate_net
  $gate setLocation {*}[$port_buffer getLocation]
  $gate setPlacementStatus PLACED

  set buffer_input [$port_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $gate_net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts [format "stitch: chain %d: %d flops" $chain [llength [lindex $chains $chain]]]
}
close $report
puts "stitch: $total flops in $chain_count chains, $lockups lockup latches"

global_connect
write_db $::env(OUTPUT)
