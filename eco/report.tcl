source flow/corners.tcl
set results $::env(B0_DIR)
read_db $results/6_final.odb
set ::clock_tree_built 1
read_sdc eco/func.sdc
set_propagated_clock [all_clocks]
set reports $results/reports

# timing on the parasitics of the sign-off's extraction, one read a corner
foreach corner {slow fast} {
    read_spef -corner $corner $results/6_final.spef
}
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/6_final_${corner}_setup.rpt
    report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/6_final_${corner}_setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -sort_by_slack -format end > $reports/6_final_${corner}_hold.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $reports/6_final_${corner}_hold.rpt
}
report_clock_skew -digits 1 > $reports/6_final_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/6_final_skew.rpt
report_worst_slack -max -digits 1 > $reports/6_final_summary.rpt
report_worst_slack -min -digits 1 >> $reports/6_final_summary.rpt
report_tns -digits 1 >> $reports/6_final_summary.rpt
report_design_area >> $reports/6_final_summary.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_final_summary.rpt
report_check_types -max_slew -max_count 5 >> $reports/6_final_summary.rpt
