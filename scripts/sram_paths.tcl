source flow/corners.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/$::env(SRAM_MACRO).lef
read_def $::env(SRAM_DEF)

# parasitics as the sign-off extracts them, with the kit's via resistances, once a layout
if {![file exists $::env(SRAM_SPEF)]} {
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SRAM_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SRAM_SPEF)
}

# sram inputs and clock pins
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM_MACRO)"]
if {[llength $srams] == 0} {
    puts "FAIL no instance of $::env(SRAM_MACRO)"
    exit 1
}
set inputs {}
set clocks {}
foreach sram $srams {
    foreach pin [get_pins -of_objects $sram] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "clk"} {
            lappend clocks $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        }
    }
}
puts "SRAMs [llength $srams], inputs [llength $inputs], clock pins [llength $clocks]"

proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
        puts "FAIL no path for $args"
        exit 1
    }
    set slack [[lindex $ends 0] slack]
    foreach end $ends {
        set slack [expr {min($slack, [$end slack])}]
    }
    return $slack
}

# setup at ss, hold at both corners
set ps [expr {1e-12}]
set figures [list \
    sram_input_setup_ss [worst -path_delay max -to $inputs -corner slow] \
    sram_input_hold_ss [worst -path_delay min -to $inputs -corner slow] \
    sram_input_hold_ff [worst -path_delay min -to $inputs -corner fast] \
    sram_read_setup_ss [worst -path_delay max -from $clocks -corner slow]]
foreach {name value} $figures {
    puts [format "FIGURE %s %.2f ps" $name [expr {$value / $ps}]]
}

# one input's checks in full, for their library lines
if {[info exists ::env(SRAM_PIN)] && $::env(SRAM_PIN) ne ""} {
    report_checks -path_delay min -to [get_pins $::env(SRAM_PIN)] -corner fast -format full -digits 2
    report_checks -path_delay max -to [get_pins $::env(SRAM_PIN)] -corner slow -format full -digits 2
}
