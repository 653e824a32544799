source flow/corners.tcl
read_db $::env(PATH_DB)
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc constraints/func.sdc
# routed layouts with their extraction, earlier stages with estimated wires
if {[info exists ::env(PATH_SPEF)]} {
    set_propagated_clock [all_clocks]
    read_spef $::env(PATH_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { format %.1f [expr {double($value) / $::dbu}] }

set launch [get_pins -quiet u_learn.class_length*/CLK]
set capture [get_pins -quiet u_learn.window*/D]
report_checks -corner slow -path_delay max -from $launch -to $capture -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
report_checks -corner slow -path_delay max -from $launch -to $capture -group_path_count 10 \
    -endpoint_path_count 1 -format end
foreach end [find_timing_paths -corner slow -path_delay max -to $capture -group_path_count 5 -endpoint_path_count 1] {
    set pins [lmap pin [[$end path] pins] { get_full_name $pin }]
    set start [lindex [lsearch -all -inline $pins {u_*/CLK}] end]
    if {$start eq ""} { set start [lindex $pins end] }
    puts [format "worst into window: %s from %s, slack %.1f ps" [get_full_name [$end pin]] $start [expr {[$end slack] * 1e12}]]
}

# cells of a path, where they sit and the routed length of the net each one drives
proc path_cells {name from to} {
    set path [[lindex [find_timing_paths -corner slow -path_delay max -from $from -to $to] 0] path]
    set depth 0
    foreach pin [$path pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [$db_pin getIoType] ne "OUTPUT"} continue
        set inst [$db_pin getInst]
        if {[string match clkbuf* [$inst getName]]} continue
        lassign [$inst getLocation] x y
        set net [$db_pin getNet]
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
        puts [format "%s cell %-40s %-22s at %6s %6s drives %5s um, fanout %d" $name [$inst getName] \
                  [[$inst getMaster] getName] [um $x] [um $y] [um $length] [expr {[llength [$net getITerms]] - 1}]]
        incr depth
    }
    puts "$name depth $depth cells"
}
path_cells length $launch $capture

# the learn port's valid into the same registers
set port [get_ports lrn_valid]
report_checks -corner slow -path_delay max -from $port -to $capture -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1
path_cells valid $port $capture

# where the learn engine's registers and port pins sit
proc centre {name pattern} {
    set xs {}
    set ys {}
    foreach inst [$::block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] == 0} return
    set count [llength $xs]
    puts [format "%-24s %4d cells, x %s to %s, y %s to %s, mean (%s, %s)" $name $count \
              [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] \
              [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]] \
              [um [expr {[tcl::mathop::+ {*}$xs] / $count}]] [um [expr {[tcl::mathop::+ {*}$ys] / $count}]]]
}
centre "learn registers" {u_learn.*}
centre "class_length registers" {u_learn.class_length*}
centre "window registers" {u_learn.window*}
centre "csr length registers" {u_control.u_csr.*length*}
set xs {}
set ys {}
foreach bterm [$block getBTerms] {
    if {![string match lrn_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
}
puts [format "learn port pins          %4d pins, x %s to %s, y %s" [llength $xs] \
          [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::min {*}$ys]]]

# clock arrival at the launch and capture registers
report_clock_latency -include_internal_latency -corner slow
foreach pattern {u_learn.class_length* u_learn.window*} {
    set arrivals [lmap pin [get_pins $pattern/CLK] { get_property $pin arrival_max_rise }]
    puts [format "clock arrival %-22s %3d pins, %.1f to %.1f ps" $pattern [llength $arrivals] \
              [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# hold buffers between the window multiplexers and the window registers
set chains {}
set masters {}
foreach inst [$block getInsts] {
    if {![string match {u_learn.window*} [$inst getName]]} continue
    set length 0
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
        dict incr masters [[[$driver getInst] getMaster] getName]
        incr length
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    dict incr chains $length
}
puts "window registers by hold buffers in front of D: [lsort -stride 2 -integer $chains]"
puts "hold buffer cells there: $masters"

# the hold paths that those buffers mend, from the learn data pins
foreach corner {fast slow} {
    report_checks -corner $corner -path_delay min -from [get_ports lrn_*] -to $capture -digits 1
}
