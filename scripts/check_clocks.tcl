set corner $::env(CHECK_CORNER)
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# libraries of one corner
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_220122.lib.gz]
    }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib

# routed design with the built tree
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# Setup is timed on late arrivals at the slow corner and hold on early ones at the fast corner,
# so each corner reports the arrival that its own check uses, derates included.
set arrival [dict get {slow arrival_max_rise fast arrival_min_rise} $corner]
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner $arrival"

proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set value [get_property $pin $::arrival]
        if {$value eq "" || abs($value) > 1e6} {
            puts $::report "unclocked [get_full_name $pin]"
            continue
        }
        lappend values $value
    }
    return $values
}

proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [expr {$sum / [llength $values]}]
}

proc spread {values} {
    if {$values eq ""} { return "registers 0" }
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    return [format "registers %d min %.1f mean %.1f max %.1f skew %.1f" [llength $sorted] $low [mean $sorted] $high [expr {$high - $low}]]
}

# ports on timed paths
# Clock ports, ports held by case analysis and the asynchronous reset bounded by set_max_delay
# have no timed port path, so they are left out.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
proc timed_port {port direction} {
    if {[get_full_name $port] in $::clock_ports} { return 0 }
    foreach path [find_timing_paths -$direction $port -path_delay max] {
        if {![$path is_path_delay] && ![$path is_unconstrained]} { return 1 }
    }
    return 0
}
set port_cells {}
foreach port [all_inputs] {
    if {![timed_port $port from]} continue
    foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }
}
foreach port [all_outputs] {
    if {![timed_port $port to]} continue
    foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] { dict set port_cells [get_full_name $cell] 1 }
}

# registers of each clock, macros apart
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins {}
    set port_pins {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_memory]} continue
        lappend pins $pin
        dict set register_clock [get_full_name $cell] $pin
        if {[dict exists $port_cells [get_full_name $cell]]} { lappend port_pins $pin }
    }
    puts $report "insertion $name all [spread [arrivals $pins]]"
    puts $report "insertion $name port [spread [arrivals $port_pins]]"
}

# SRAM clock pins against their launch registers
# The launch registers are the registers in the fan-in of the SRAM's address, control and write
# data pins, the learn write data registers included, which feed every bank.
set memories [get_cells -filter "is_memory"]
puts $report "memories [llength $memories]"
foreach memory $memories {
    set clock_pin {}
    set data_pins {}
    foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            lappend clock_pin $pin
        } else {
            lappend data_pins $pin
        }
    }
    set launch {}
    foreach cell [get_fanin -to $data_pins -flat -startpoints_only -only_cells] {
        set cell_name [get_full_name $cell]
        if {[dict exists $register_clock $cell_name]} { lappend launch [dict get $register_clock $cell_name] }
    }
    # a clock gate in front of the SRAM: its enable's slack, setup at the slow corner, hold at the fast one
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        set gate [get_cells -of_objects $driver]
        if {![string match ICG* [get_property $gate ref_name]]} continue
        set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
        set slack [get_property $enable [dict get {slow slack_max fast slack_min} $::corner]]
        puts $report [format "gate %s enable %s slack %.1f" [get_full_name $gate] [get_full_name $enable] $slack]
    }
    set sram_arrival [arrivals $clock_pin]
    set launch_arrivals [arrivals $launch]
    if {[llength $sram_arrival] != 1 || [llength $launch_arrivals] == 0} {
        puts $report "unmeasured sram [get_full_name $memory] clock_pins [llength $sram_arrival] launch_registers [llength $launch_arrivals]"
        continue
    }
    set launch_mean [mean $launch_arrivals]
    set sorted [lsort -real $launch_arrivals]
    puts $report [format "sram %s clock %.1f launch registers %d min %.1f mean %.1f max %.1f difference %.1f" \
        [get_full_name $memory] [lindex $sram_arrival 0] [llength $sorted] [lindex $sorted 0] $launch_mean \
        [lindex $sorted end] [expr {$launch_mean - [lindex $sram_arrival 0]}]]
}

puts $report "end"
close $report
