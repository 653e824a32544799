source flow/corners.tcl
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics of the routed design, else placement estimates
if {[info exists ::env(HOLD_SPEF)]} {
    read_spef $::env(HOLD_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

set endpoints [get_pins -hierarchical $::env(HOLD_ENDPOINTS)]
if {[llength $endpoints] == 0} { error "hold: no pin matches $::env(HOLD_ENDPOINTS)" }
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "hold: no instance $name" }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc instance {pin} {
    return [get_full_name [get_cells -of_objects $pin]]
}

# nearest clock gate above a register, and the deepest pin that two clock paths share
proc gate_of {clock_pins} {
    foreach pin $clock_pins {
        set cell [get_cells -of_objects $pin]
        if {[llength $cell] == 0} continue
        if {[string match ICG* [get_property $cell ref_name]]} { return [get_full_name $cell] }
    }
    return root
}

proc common_pin {launch capture} {
    set shared -
    foreach a [lreverse $launch] b [lreverse $capture] {
        if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} break
        set shared [get_full_name $a]
    }
    return $shared
}

# one line a path, with its slack split into data delay, skew, uncertainty and hold time
set report [open $::env(HOLD_REPORT) w]
set paths [find_timing_paths -to $endpoints -corner fast -path_delay min -group_path_count [llength $endpoints] \
               -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} { error "hold: no timed path to $::env(HOLD_ENDPOINTS)" }
puts $report [format "endpoints %d timed %d sdc %s parasitics %s" [llength $endpoints] [llength $paths] \
                  $::env(HOLD_SDC) [expr {[info exists ::env(HOLD_SPEF)] ? "extracted" : "placement estimate"}]]
puts $report "slack data skew launch capture crpr uncertainty hold distance cells gates common start end"
set summary {}
set pairs {}
foreach path $paths {
    set pins [[$path path] pins]
    set start_index [lsearch -glob [lmap pin $pins { get_full_name $pin }] */CLK]
    set start_path [[$path path] start_path]
    set end [instance [$path pin]]

    # a chain head is launched by its scan_in port, whose clock path is the port budget's
    if {$start_index >= 0} {
        set launch_pin [lindex $pins $start_index]
        set launch_clock_pins [lrange $pins $start_index end]
        set start [instance $launch_pin]
        set launch [get_property $launch_pin arrival_min_rise]
        set data_cells [lsort -unique [lmap pin [lrange $pins 1 [expr {$start_index - 1}]] { instance $pin }]]
        set data_cells [lsearch -all -inline -not -exact $data_cells $start]
    } elseif {[llength [get_ports -quiet [get_full_name [$start_path pin]]]] == 1} {
        set launch_clock_pins {}
        set start [get_full_name [$start_path pin]]
        set launch [expr {[$start_path arrival] * 1e12}]
        set data_cells [lsort -unique [lmap pin [lrange $pins 1 end-1] { instance $pin }]]
    } else {
        error "hold: no launch clock pin on the path to [get_full_name [$path pin]]"
    }

    # ps from the timer's seconds
    set slack [expr {[$path slack] * 1e12}]
    set arrival [expr {[$path data_arrival_time] * 1e12}]
    set required [expr {[$path required] * 1e12}]
    set capture [expr {[$path target_clk_arrival] * 1e12}]
    set crpr [expr {[$path crpr] * 1e12}]
    set hold [expr {[$path margin] * 1e12}]
    set data [expr {$arrival - $launch}]
    set skew [expr {$capture + $crpr - $launch}]
    set uncertainty [expr {$required - $capture - $crpr - $hold}]
    if {abs($data - $skew - $uncertainty - $hold - $slack) > 0.05} {
        error "hold: the parts of the slack to $end do not add up"
    }

    # The pin's early arrival is the least over both corners, which is the fast corner's. The timer's
    # own skew of the path must agree with it.
    if {$launch_clock_pins ne "" && abs([$path clk_skew] * 1e12 + $uncertainty - ($launch - $capture - $crpr)) > 0.05} {
        error "hold: launch clock arrival of $start does not match the skew of its path"
    }

    set capture_clock_pins [[$path target_clk_path] pins]
    set gate_capture [gate_of $capture_clock_pins]
    if {$launch_clock_pins eq ""} {
        set gate_launch port
        set gates port
        set distance 0.0
    } else {
        set gate_launch [gate_of $launch_clock_pins]
        set gates [expr {$gate_launch eq $gate_capture ? "same" : "other"}]
        lassign [centre $start] x0 y0
        lassign [centre $end] x1 y1
        set distance [expr {hypot($x1 - $x0, $y1 - $y0)}]
    }
    dict lappend summary $gates $slack
    if {$gates eq "other"} { dict lappend pairs "$gate_launch -> $gate_capture" $slack }
    dict lappend summary [expr {[llength $data_cells] ? "with_cells" : "direct"}] $slack
    puts $report [format "%.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.1f %d %s %s %s %s" $slack $data $skew $launch $capture \
                      $crpr $uncertainty $hold $distance [llength $data_cells] $gates [common_pin $launch_clock_pins $capture_clock_pins] \
                      $start $end]
    if {$gates eq "other"} { puts $report "  gates $gate_launch -> $gate_capture" }
    if {[llength $data_cells]} { puts $report "  cells [join [lmap cell $data_cells { get_property [get_cells $cell] ref_name }]]" }
}

# slack by clock gates and by data path, against the flow's hold repair margin
proc spread {name values} {
    set values [lsort -real $values]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set below [llength [lmap value $values { if {$value < $::env(HOLD_MARGIN)} { set value } else continue }]]
    puts $::report [format "%s paths %d worst %.2f mean %.2f below_margin %d" $name [llength $values] [lindex $values 0] \
                        [expr {$total / [llength $values]}] $below]
}
foreach key {same other port direct with_cells} {
    if {[dict exists $summary $key]} {
        spread "group $key" [dict get $summary $key]
    } else {
        puts $report "group $key paths 0"
    }
}
dict for {pair values} $pairs {
    spread "gates $pair" $values
}
close $report

# the worst paths in full, clock paths included
report_checks -to $endpoints -corner fast -path_delay min -group_path_count $::env(HOLD_EXPANDED) -format full_clock_expanded \
    -fields {cap slew fanout} -digits 2 > $::env(HOLD_REPORT).paths
puts "hold report written"
