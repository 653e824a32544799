set results $::env(A1_DIR)
set def_input $results/6_final.def
source eco/a1/load_def.tcl
source flow/final_reports.tcl
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
set_propagated_clock [all_clocks]
set reports $results/reports
file mkdir $reports

write_db $results/6_final.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final.v

routed_checks $reports
extracted_timing $results $reports

# the change's own nets and pins
set file [open $results/8_2_rerouted_nets.txt]
set change_nets [split [string trim [read $file]] "\n"]
close $file
set change_report [open $reports/6_final_change.rpt w]
foreach corner {slow fast} {
    set worst_slew 0.0
    set worst_net ""
    foreach name $change_nets {
        set net [get_nets -quiet $name]
        if {$net eq ""} continue
        foreach pin [get_pins -quiet -of_objects $net] {
            set slew [get_property -quiet $pin slew_max]
            if {$slew ne "" && $slew > $worst_slew} {
                set worst_slew $slew
                set worst_net $name
            }
        }
    }
    puts $change_report "$corner worst transition on the change's nets: $worst_slew at $worst_net"
}

# the change's endpoints: every flop D pin on a net of the change
set endpoints {}
foreach name $change_nets {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        if {[get_property $pin lib_pin_name] eq "D" && [get_property $pin direction] eq "input"} {
            lappend endpoints $pin
        }
    }
}
foreach {corner kind property} {slow setup slack_max fast hold slack_min} {
    set worst ""
    set where ""
    foreach pin $endpoints {
        set slack [get_property $pin $property]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set where [get_full_name $pin]
        }
    }
    puts $change_report "worst $kind slack at the change's [llength $endpoints] flop inputs: $worst at $where"
}
close $change_report
report_checks -path_delay max -through [get_nets -quiet $change_nets] -group_path_count 5 -digits 1 >> $reports/6_final_change.rpt
report_checks -path_delay min -corner fast -through [get_nets -quiet $change_nets] -group_path_count 5 -digits 1 >> $reports/6_final_change.rpt

summary_report $reports
