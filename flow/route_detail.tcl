# ============================================================================
# route_detail.tcl : detailed routing and antenna repair
# ============================================================================

source flow/setup.tcl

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
  # read data registers among them (14 in a trial on r14's database)
  foreach register $registers {
    $register setPlacementStatus FIRM
  }
  foreach net $read_nets {
    $net setDoNotTouch 1
  }
}

# Layers come from set_routing_layers in the setup
detailed_route \
  -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas on the detailed wires
# ----------------------------------------------------------------------------

# The wires differ from the global routes that the first repair saw, so
# diodes are added and the touched nets routed again until the check is
# clean, three rounds at most.
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && [check_antennas]} {incr round} {
  repair_antennas_with_read_nets
  global_connect
  detailed_route \
    -output_drc $::env(REPORTS)/5_2_route_drc.rpt \
    -verbose 1
}
check_antennas -report_file $::env(REPORTS)/5_2_antenna.rpt

# Diodes on the SRAM read data nets, which their direct routes should not need
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [$inst getITerms] {
    if {![string match "dout1*" [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      if {[string match "*__diode_*" [[[$load getInst] getMaster] getName]]} { incr diodes }
    }
  }
}
puts "route_detail: $diodes antenna diodes on the SRAM read data nets"

write_db $::env(OUTPUT)
