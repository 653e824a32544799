source flow/corners.tcl
set start $::env(A0_DIR)
set mode $::env(MEASURE_MODE)
set report [open $::env(MEASURE_REPORT) a]
read_db $start/6_final.odb
set ::clock_tree_built 1
read_sdc eco/$mode.sdc
set_propagated_clock [all_clocks]

# one read a corner, so that the fast corner is not timed on the slow one's reduction
foreach corner {slow fast} {
    read_spef -corner $corner $::env(MEASURE_SPEF)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set hold_target [expr {[info exists ::env(B0_HOLD_TARGET)] ? $::env(B0_HOLD_TARGET) : 0}]
set slew_limit 90.0
set slew_margin [expr {[info exists ::env(B0_SLEW_TARGET)] ? $::env(B0_SLEW_TARGET) : $slew_limit}]

# strip zones from the SRAM columns
set west_edge 0
set east_edge [$die xMax]
set south_top 0
set north_bottom [$die yMax]
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend srams $inst
    set box [$inst getBBox]
    if {[$box xMin] == [$die xMin]} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    if {[$box yMax] < [$die yMax] / 2} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}

proc zone {x y} {
    global west_edge east_edge south_top north_bottom
    if {$y > $south_top && $y < $north_bottom} {
        return "middle band"
    }
    set side [expr {$y <= $south_top ? "south" : "north"}]
    if {$x > $west_edge && $x < $east_edge} {
        return "$side channel"
    }
    return "$side SRAM column"
}

proc um {value} {
    global dbu
    return [format %.1f [expr {double($value) / $dbu}]]
}

proc pin_place {pin} {
    global block
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc endpoint_kind {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return "output port"
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "fakeram_256x128"} {
        return "SRAM input"
    }
    return "register"
}

proc start_kind {pin} {
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        return "input port"
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "fakeram_256x128"} {
        return "SRAM output"
    }
    return "register"
}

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

puts $report "== $mode mode, B0 constraints, A0 database $start/6_final.odb"
puts $report ""
puts $report [format "setup: worst %.1f ps at SS, %.1f ps at FF" [worst slow max] [worst fast max]]
puts $report ""

# hold at each corner
foreach corner {slow fast} {
    set ends [find_timing_paths -path_delay min -corner $corner -slack_max $hold_target -sort_by_slack \
                  -group_path_count 100000 -endpoint_path_count 1]
    set failing 0
    set classes {}
    foreach path $ends {
        set slack [get_property $path slack]
        if {$slack < 0} {
            incr failing
        }
        set endpoint [get_property $path endpoint]
        set startpoint [get_property $path startpoint]
        lassign [pin_place $endpoint] x y
        set class "[start_kind $startpoint] to [endpoint_kind $endpoint], [zone $x $y]"
        set setup [get_property $endpoint slack_max]
        dict lappend classes $class [list $slack $setup [get_full_name $endpoint]]
    }
    puts $report [format "hold %s: worst %.1f ps, %d endpoints under %s ps, %d negative" $corner [worst $corner min] \
                      [llength $ends] $hold_target $failing]
    if {[llength $ends]} {
        puts $report [format "  %-58s %5s %9s %9s %12s" "path class, endpoint zone" ends "worst" "median" "setup least"]
    }
    dict for {class rows} $classes {
        set slacks [lsort -real [lmap row $rows { lindex $row 0 }]]
        set setups [lsort -real [lmap row $rows { lindex $row 1 }]]
        puts $report [format "  %-58s %5d %9.1f %9.1f %12.1f" $class [llength $rows] \
                          [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]] [lindex $setups 0]]
    }
    foreach path [lrange $ends 0 9] {
        set endpoint [get_property $path endpoint]
        puts $report [format "    %7.1f  setup %7.1f  %s -> %s" [get_property $path slack] \
                          [get_property $endpoint slack_max] [get_full_name [get_property $path startpoint]] [get_full_name $endpoint]]
    }
    puts $report ""
}

if {$mode ne "func"} {
    close $report
    exit
}

# transitions
# The limit is lowered to the target for the report, so that nets between the two are listed too.
set_max_transition $slew_margin [current_design]
set listing [file dirname $::env(MEASURE_REPORT)]/b0_needs_slew.rpt
report_check_types -max_slew -violators > $listing
set_max_transition $slew_limit [current_design]
set file [open $listing]
set lines [split [read $file] "\n"]
close $file
set nets {}
foreach line $lines {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew slack]} continue
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        set object [get_ports $pin]
    }
    set net [get_nets -of_objects $object]
    set name [get_full_name $net]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} {
        dict set nets $name $slew
    }
}
set over 0
set zones {}
puts $report "transition: [dict size $nets] nets over $slew_margin ps"
foreach {name slew} [lsort -stride 2 -index 1 -real -decreasing $nets] {
    if {$slew > $slew_limit} {
        incr over
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    set box [$net getTermBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver [$net getFirstOutput]
    set driven_by [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    dict incr zones [zone $x $y]
    puts $report [format "  %6.1f ps  %6s um routed  %3d loads  %-22s %-16s y %s-%s  %s" $slew [um $length] \
                      [expr {[$net getITermCount] - 1}] $driven_by [zone $x $y] [um [$box yMin]] [um [$box yMax]] $name]
}
puts $report "  $over over the $slew_limit ps limit; by zone: $zones"
puts $report ""

# free room beside the SRAM pin edges and the ports
# Every free site of a row holds a filler cell, so the fillers' area is the room left.
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    lappend fillers [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_area {x0 y0 x1 y1} {
    global fillers dbu
    set free 0
    foreach box $fillers {
        lassign $box left bottom right top
        set width [expr {min($right, $x1) - max($left, $x0)}]
        set height [expr {min($top, $y1) - max($bottom, $y0)}]
        if {$width > 0 && $height > 0} {
            set free [expr {$free + double($width) * $height}]
        }
    }
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    return [list [expr {$area / $dbu / $dbu}] [expr {$free / $dbu / $dbu}]]
}

set depth [expr {round(5.0 * $dbu)}]
puts $report "free room: fill within 5 um of each SRAM pin edge (1 um of it halo) and of each edge's pins (HB1xp67 takes 0.058 um2)"
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $srams] {
    set box [$inst getBBox]
    if {[$box xMin] == [$die xMin]} {
        lassign [list [$box xMax] [expr {[$box xMax] + $depth}]] x0 x1
    } else {
        lassign [list [expr {[$box xMin] - $depth}] [$box xMin]] x0 x1
    }
    lassign [free_area $x0 [$box yMin] $x1 [$box yMax]] area free
    puts $report [format "  %-42s %6.1f of %6.1f um2 free" [$inst getName] $free $area]
}
foreach side {west east north south} {
    set low ""
    set high ""
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        set at [expr {$side eq "west" || $side eq "east" ? [$box yMin] : [$box xMin]}]
        set on [switch $side {
            west { expr {[$box xMin] == [$die xMin]} }
            east { expr {[$box xMax] == [$die xMax]} }
            south { expr {[$box yMin] == [$die yMin]} }
            north { expr {[$box yMax] == [$die yMax]} }
        }]
        if {!$on} continue
        set low [expr {$low eq "" ? $at : min($low, $at)}]
        set high [expr {$high eq "" ? $at : max($high, $at)}]
    }
    switch $side {
        west { set window [list [$die xMin] $low [expr {[$die xMin] + $depth}] $high] }
        east { set window [list [expr {[$die xMax] - $depth}] $low [$die xMax] $high] }
        south { set window [list $low [$die yMin] $high [expr {[$die yMin] + $depth}]] }
        north { set window [list $low [expr {[$die yMax] - $depth}] $high [$die yMax]] }
    }
    lassign [free_area {*}$window] area free
    puts $report [format "  %-42s %6.1f of %6.1f um2 free" "$side edge pins, [um $low] to [um $high] um" $free $area]
}
puts $report ""
close $report
