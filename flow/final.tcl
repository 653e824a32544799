source flow/corners.tcl
source flow/final_reports.tcl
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

routed_checks $reports
extracted_timing $results $reports
report_clock_skew -digits 1 > $reports/6_final_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/6_final_skew.rpt
summary_report $reports
