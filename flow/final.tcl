# ============================================================================
# final.tcl : fill, final database, DEF, netlist and reports
# ============================================================================

source flow/setup.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v

# ----------------------------------------------------------------------------
# Reports with placement parasitics; sign-off extracts its own
# ----------------------------------------------------------------------------

set reports $::env(REPORTS)
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/6_final_slack.rpt
report_tns -digits 3 >> $reports/6_final_slack.rpt
report_worst_slack -min -digits 3 >> $reports/6_final_slack.rpt
report_tns -min -digits 3 >> $reports/6_final_slack.rpt
report_design_area > $reports/6_final_area.rpt
report_clock_skew -digits 3 > $reports/6_final_skew.rpt
