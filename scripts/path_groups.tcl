source flow/corners.tcl
read_db $::env(GROUPS_DB)

# the routed design with its tree and parasitics, else ideal clocks on placement estimates
if {[info exists ::env(GROUPS_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $::env(GROUPS_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(GROUPS_SPEF)
} else {
    read_sdc $::env(GROUPS_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# groups of the pipeline, by launch and capture registers
set sram_pins [get_pins -of_objects [get_cells -hierarchical *u_sram.u_macro] -filter "direction == input"]
set groups [list \
    hash_stage_1 [list -to [get_cells u_hash.stage_*]] \
    learn_window [list -to [get_cells u_learn.window*]] \
    request_transport [list -from [get_cells u_router.request_*] -to [get_cells *u_controller.access_*]] \
    sram_inputs [list -to $sram_pins] \
    sram_read_data [list -from [get_cells -hierarchical *u_sram.u_macro]] \
    compare [list -from [get_cells -hierarchical *u_sram.u_macro] -to [get_cells *u_controller.result_*]] \
    write_back [list -from [get_cells -hierarchical *u_sram.u_macro] -to $sram_pins] \
    write_bus [list -from [get_cells u_router.write_data*] -to $sram_pins] \
    result_transport [list -from [get_cells *u_controller.result_*] -to [get_cells u_resolver.arrived_*]] \
    input_ports [list -from [all_inputs]] \
    output_ports [list -to [all_outputs]] \
    all [list]]

# each bank's transports, since the far banks set the transport budgets
for {set bank 0} {$bank < 8} {incr bank} {
    lappend groups request_bank$bank [list -from [get_cells u_router.request_*] -to [get_cells u_bank\[$bank\].u_controller.access_*]]
    lappend groups result_bank$bank [list -from [get_cells u_bank\[$bank\].u_controller.result_*] -to [get_cells u_resolver.arrived_*]]
}

set report [open $::env(GROUPS_REPORT) w]
foreach {corner check} {slow max fast min} {
    foreach {name selection} $groups {
        set paths [find_timing_paths {*}$selection -corner $corner -path_delay $check -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts $report [format "%-6s %-4s %-18s no path" $corner $check $name]
            continue
        }
        set path [lindex $paths 0]
        puts $report [format "%-6s %-4s %-18s %8.1f ps  %s -> %s" $corner $check $name \
                          [get_property $path slack] \
                          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $report
puts "path groups written"
