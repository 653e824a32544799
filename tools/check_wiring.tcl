# the layout tool's own check of the routed wires, in the caller's report folder
check_wiring > $reports/6_final_wiring.rpt
