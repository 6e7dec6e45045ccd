# ============================================================================
# views_sdc.tcl : constraints of one mode as timed on the layout
# ============================================================================

# Every corner is loaded, so that each port budget counts from one register
# that lies near the mean clock arrival at all three
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
  read_liberty -corner $corner $::env(SRAM_VIEW_DIR)/$::env(SRAM)_$corner.lib
}
read_db $::env(INPUT)
set top [[ord::get_db_block] getName]
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_DIR)/${top}_$corner.spef
}

set mode $::env(MODE)
set ::clock_tree_built 1
source constraints/${top}_$mode.sdc
write_sdc -no_timestamp -digits 4 $::env(VIEWS_DIR)/${top}_$mode.sdc

foreach name [array names ::clock_arrival::chosen] {
  puts "views: $mode port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}
