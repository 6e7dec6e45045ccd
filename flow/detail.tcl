# ============================================================================
# detail.tcl : detailed placement and the placed design's reports
# ============================================================================

source flow/setup.tcl

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $::env(OUTPUT)

# ----------------------------------------------------------------------------
# Reports at the slow corner
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(REPORTS)
file mkdir $reports

report_worst_slack -max -digits 3 > $reports/3_detail_slack.rpt
report_tns -digits 3 >> $reports/3_detail_slack.rpt
report_worst_slack -min -digits 3 >> $reports/3_detail_slack.rpt
report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 50 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/3_detail_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_detail_electrical.rpt
report_design_area > $reports/3_detail_area.rpt

# Cell count by master
set count [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr count [[$inst getMaster] getName]
}
set out [open $reports/3_detail_cells.rpt w]
foreach name [lsort [dict keys $count]] {
  puts $out [format "%-44s %7d" $name [dict get $count $name]]
}
close $out
