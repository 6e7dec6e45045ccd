# ============================================================================
# sram_pin_slew.tcl : slew at the SRAM address pins, one corner
# ============================================================================

set corner $::env(CORNER)
define_corners $corner
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The macro's own limit on these pins is 40 ps
set worst 0.0
set over 0
set pins [get_pins *u_macro/addr*]
if {[llength $pins] == 0} {
  puts "sram_pin_slew: ERROR no address pins in $::env(INPUT)"
  exit 2
}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 0.040} {
    incr over
  }
}
puts [format "sram_pin_slew: %s %d address pins, worst %.1f ps, %d over 40 ps" \
  $corner [llength $pins] [expr {$worst * 1000}] $over]
