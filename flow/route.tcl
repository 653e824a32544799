source flow/corners.tcl
set results $::env(RESULTS_DIR)
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
set reports $results/reports

# signal routing on M2 to M7, the supply layers M8 and M9 kept clear
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

global_route -congestion_report_file $reports/5_1_congestion.rpt

# repair on the global routes
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
if {[info exists ::env(RESTORE_PORT_BUFFERS)]} {
    source flow/port_buffers.tcl
}
# Where a short input path and long setup paths meet in one gate before a register, the hold repair
# would put its delay cells on the shared D net. Those nets are held, so that the cells go on the
# short path's own branch.
set hold_kept {}
if {[info exists ::env(HOLD_KEEP_OFF_D)]} {
    set hold_kept [get_nets -of_objects [get_pins -of_objects [get_cells $::env(HOLD_KEEP_OFF_D)] -filter "name == D"]]
    set_dont_touch $hold_kept
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {[llength $hold_kept] > 0} {
    unset_dont_touch $hold_kept
}
detailed_placement
check_placement
global_route -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/5_1_grt_summary.rpt
report_worst_slack -min -digits 1 >> $reports/5_1_grt_summary.rpt
report_tns -digits 1 >> $reports/5_1_grt_summary.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format end >> $reports/5_1_grt_summary.rpt

# ASAP7's technology LEF has no antenna rules, so this finds nothing there
repair_antennas -ratio_margin 10

detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

# fill every row
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $results/5_route.odb
