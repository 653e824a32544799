# Reports of a routed design, shared by the flow's final stage and A1's. The caller has read the
# libraries (flow/corners.tcl), the routed design and the constraints.

# legality, wiring and the router's design rules
proc routed_checks {reports} {
    check_placement
    source tools/check_wiring.tcl
    drt::check_drc -output_file $reports/6_final_drc.rpt
}

# Timing on extracted parasitics at both corners. One SPEF serves both: the kit's extraction rules
# have one RC corner, and the sign-off's own extractions at SS, TT and FF are the same file.
proc extracted_timing {results reports} {
    source tools/extract.tcl
    write_spef $results/6_final.spef
    read_spef $results/6_final.spef
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/6_final_${corner}_setup.rpt
        report_checks -corner $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/6_final_${corner}_setup.rpt
        report_checks -corner $corner -path_delay min -group_path_count 20 -sort_by_slack -format end > $reports/6_final_${corner}_hold.rpt
        report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $reports/6_final_${corner}_hold.rpt
    }
}

# worst slack, total negative slack, area and the electrical rule violators
proc summary_report {reports} {
    report_worst_slack -max -digits 1 > $reports/6_final_summary.rpt
    report_worst_slack -min -digits 1 >> $reports/6_final_summary.rpt
    report_tns -digits 1 >> $reports/6_final_summary.rpt
    report_design_area >> $reports/6_final_summary.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_final_summary.rpt
}
