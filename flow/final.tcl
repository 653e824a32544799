source flow/corners.tcl
set results $::env(RESULTS_DIR)
read_db $results/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]
set reports $results/reports

# database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final.v

# routed checks
check_placement
check_wiring > $reports/6_final_wiring.rpt
drt::check_drc -output_file $reports/6_final_drc.rpt

# timing on extracted parasitics, one SPEF for both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_spef $results/6_final.spef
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
