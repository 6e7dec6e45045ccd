# ============================================================================
# setup.tcl : corners, views and settings shared by every stage
# ============================================================================

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The SRAM views are the kit's typical one with the read arcs and pulse
# width simulated at each corner, so figures through a macro are estimates
define_corners ss_100C_1v60 ff_n40C_1v95
read_liberty -corner ss_100C_1v60 $::env(LIB_SLOW)
read_liberty -corner ff_n40C_1v95 $::env(LIB_FAST)
read_liberty -corner ss_100C_1v60 $::env(SRAM_LIB_SLOW)
read_liberty -corner ff_n40C_1v95 $::env(SRAM_LIB_FAST)

# ----------------------------------------------------------------------------
# Database and constraints
# ----------------------------------------------------------------------------

read_db $::env(INPUT)
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
}

# ----------------------------------------------------------------------------
# Approved cells
# ----------------------------------------------------------------------------

set dont_use {}
set list_file [open $::env(DONT_USE_FILE)]
foreach line [split [read $list_file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend dont_use [lindex $line 0]
}
close $list_file
if {[llength $dont_use] < 50} {
  error "setup: $::env(DONT_USE_FILE) names only [llength $dont_use] cells"
}
set_dont_use $dont_use

# Clock-class cells are kept for the tree, which frees them again. Repair
# otherwise took clkbuf_1 as the smallest repeater and strung long chains of
# weak stages on data wires.
set clock_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv*}
set_dont_use [get_lib_cells $clock_cells]

# ----------------------------------------------------------------------------
# Parasitics and layers
# ----------------------------------------------------------------------------

# Per-layer RC for estimates before extraction, pF and kohm per um. The
# capacitance of met1 to met4 is fitted to the slow-corner extraction of a
# routed run by scripts/fit_layer_rc.py, since the platform's figures read
# up to 32% low (met4) and left slew misses for the routed design.
set_layer_rc -layer li1  -capacitance 1.499e-04 -resistance 7.176e-02
set_layer_rc -layer met1 -capacitance 1.788e-04 -resistance 8.929e-04
set_layer_rc -layer met2 -capacitance 1.673e-04 -resistance 8.929e-04
set_layer_rc -layer met3 -capacitance 2.213e-04 -resistance 1.567e-04
set_layer_rc -layer met4 -capacitance 1.949e-04 -resistance 1.567e-04
set_layer_rc -layer met5 -capacitance 1.541e-04 -resistance 1.781e-05
set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met3

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# conb_1 beside some cells breaks npc.2 in the kit's rules
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
