set eco_input $::env(B0_DIR)/7_2_hold.odb
set eco_changes $::env(B0_DIR)/7_3_setup.changes
source eco/load.tcl

set target $::env(B0_SETUP_TARGET)

proc worst {corner delay} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

time_layout $results/7_3_setup.spef
set setup [worst slow max]
puts [format "setup: worst %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" $setup [worst fast min] [worst slow min]]

# Only the endpoints that the slew and hold steps left late are repaired, without moving any cell.
if {$setup < $target} {
    report_checks -corner slow -path_delay max -slack_max $target -group_path_count 20 -format end
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $target -skip_cell_moves -skip_pin_swap -skip_gate_cloning \
        -skip_buffer_removal -skip_remap
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name]} {
            puts $changes [join [list added $name $master [[[$inst getFirstOutput] getNet] getName]] "\t"]
            clear_wires $inst
        } elseif {[dict get $masters $name] ne $master} {
            puts $changes [join [list resized $name [dict get $masters $name] $master [[[$inst getFirstOutput] getNet] getName]] "\t"]
            clear_wires $inst
        }
    }
    time_layout $results/7_3_setup.spef
    puts [format "setup: after repair worst %.1f ps at SS, hold %.1f ps at FF and %.1f ps at SS" \
              [worst slow max] [worst fast min] [worst slow min]]
}

close $changes
write_db $::env(B0_DIR)/7_3_setup.odb
