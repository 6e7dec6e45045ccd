# ============================================================================
# review_figures.tcl : design review figures on the routed database
# ============================================================================

# One corner per session, with the sign-off command's extracted parasitics
set corner $::env(CORNER)
set liberty [expr {$corner eq "ff_n40C_1v95" ? $::env(LIB_FAST) : ($corner eq "tt_025C_1v80" ? $::env(LIB_TYPICAL) : $::env(LIB_SLOW))}]
define_corners $corner
read_liberty $liberty
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc constraints/bmx_func.sdc
read_spef $::env(SPEF_DIR)/$corner.spef
report_worst_slack -max -digits 3

# ----------------------------------------------------------------------------
# SRAM address pin slew
# ----------------------------------------------------------------------------

set worst_pin ""
set worst_slew 0.0
foreach pin [get_pins *u_macro/addr*] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "review: %s SRAM address pins, worst slew %.3f ns at %s" $corner $worst_slew $worst_pin]

# ----------------------------------------------------------------------------
# Hold at the read data capture registers
# ----------------------------------------------------------------------------

set capture {}
foreach pin [get_pins *u_macro/dout1*] {
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    lappend capture $load
  }
}
set path [find_timing_paths -path_delay min -to $capture -group_path_count 1]
puts [format "review: %s hold at %d read data capture pins, worst slack %.3f ns at %s" $corner \
  [llength $capture] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
set path [find_timing_paths -path_delay max -to $capture -group_path_count 1]
puts [format "review: %s setup at the capture pins, worst slack %.3f ns at %s" $corner \
  [get_property $path slack] [get_full_name [get_property $path endpoint]]]

# ----------------------------------------------------------------------------
# Clock skew between each macro and its capture registers
# ----------------------------------------------------------------------------

# The macro holds its read data until 1 ns after its own clock edge, which
# the Liberty does not state, so the capture's margin against that is 1 ns
# less the capture registers' latest clock arrival after the macro's
foreach macro [get_cells *u_macro] {
  set macro_arrival [get_property [get_pins [get_full_name $macro]/clk1] arrival_min_rise]
  set latest -1e9
  set drivers [get_pins [get_full_name $macro]/dout1*]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
        set cell [get_full_name [get_cells -of_objects $load]]
        set clock_pin [get_pins -quiet $cell/CLK]
        set buffer_out [get_pins -quiet $cell/X]
        if {$clock_pin ne ""} {
          set latest [expr {max($latest, [get_property $clock_pin arrival_max_rise])}]
        } elseif {$buffer_out ne ""} {
          lappend next $buffer_out
        }
      }
    }
    set drivers $next
  }
  if {$latest < -1e8} {
    error "review: no capture register found for [get_full_name $macro]"
  }
  puts [format "review: %s %s capture clock %.3f ns after the macro clock, margin %.3f ns" $corner \
    [get_full_name $macro] [expr {$latest - $macro_arrival}] [expr {1.0 - ($latest - $macro_arrival)}]]
}
