# ============================================================================
# views_liberty.tcl : timing model of the routed block at one corner
# ============================================================================

# One corner per session, because with several corners loaded the fast
# model takes the slow corner's clock-to-output delays
set corner $::env(CORNER)
read_liberty $::env(LIBERTY)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT)
set top [[ord::get_db_block] getName]
set spef $::env(VIEWS_DIR)/${top}_$corner.spef
read_spef $spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Run-time copy of the functional SDC without set_driving_cell, since the
# model would otherwise count the driver of the clock port into every arc
file mkdir $::env(WORK_DIR)
set input [open $::env(SDC)]
set lines [split [read $input] "\n"]
close $input
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  error "views: $::env(SDC) has no set_driving_cell to leave out"
}
set copy $::env(WORK_DIR)/[file rootname [file tail $::env(SDC)]]_model.sdc
set output [open $copy w]
puts -nonewline $output [join $kept "\n"]
close $output

set ::clock_tree_built 1
source $copy

# Parasitics again after the SDC, as in the sign-off timing, because the
# timer keeps the reduced nets that the SDC's arrival queries built
read_spef $spef

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEWS_DIR)/${top}_$corner.lib
