# ============================================================================
# route_global.tcl : global routing, repair and antennas
# ============================================================================

source flow/setup.tcl

# The SRAM read data nets stay as built through every repair, and
# repair_antennas stops on a dont_touch net (ODB-0373 in run r13), so they
# are freed for the repair and kept again after it. The diodes that it puts
# on them are taken off again. The global router leaves some pins' gcells
# along met3 at the macro's edge, and such routes ran up to 260 um beyond
# their pins in r14, where every detailed route of these nets stayed within
# 33 um. Each diode adds about 1 fF to a pin whose edge grows by 0.14 ns per
# fF. The detailed routing stage checks their real wires.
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

  set diodes {}
  foreach net $read_nets {
    foreach load [$net getITerms] {
      if {[string match "*__diode_*" [[[$load getInst] getMaster] getName]]} {
        lappend diodes [$load getInst]
      }
    }
  }
  global_route -start_incremental
  foreach diode $diodes {
    odb::dbInst_destroy $diode
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_diodes.rpt
  puts "route_global: [llength $diodes] diodes taken off the SRAM read data nets"

  # The kept diodes are renamed out of the repair's ANTENNA_<n> series.
  # With two of that series removed here, the repair after detailed routing
  # crashed (signal 11 in setDiodeLoc), and on the same database it ran
  # clean once they were renamed: the repair appears to number new diodes
  # from the count in the design, so a gap gives a name that is taken.
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} {
      $inst rename route_diode_$index
    }
  }

  foreach net $read_nets {
    $net setDoNotTouch 1
  }
}

# Lower layers are kept partly free for pin access
set_global_routing_layer_adjustment met1 $::env(GRT_ADJUST_MET1)
set_global_routing_layer_adjustment met2 $::env(GRT_ADJUST_MET2)
set_global_routing_layer_adjustment met3 $::env(GRT_ADJUST_MET3)
set_global_routing_layer_adjustment met4 $::env(GRT_ADJUST_MET4)

global_route -congestion_iterations 50 \
  -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair with routed parasitics
# ----------------------------------------------------------------------------

# The SRAM pin buffers stay, but repair may now buffer the nets ahead of them
unset_dont_touch [get_cells sram_pin_buffer_*]

global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_passes $::env(REPAIR_PASSES)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -allow_setup_violations
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_repair.rpt
global_connect

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas_with_read_nets
global_connect
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
check_antennas

write_db $::env(OUTPUT)
