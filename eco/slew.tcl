set eco_input $::env(A0_DIR)/6_final.odb
set eco_changes $::env(B0_DIR)/7_1_slew.changes
source eco/load.tcl
remove_fillers

set limit 90.0
set target $::env(B0_SLEW_TARGET)
set buffer_cell $::env(B0_BUFFER)
set listing $results/7_1_slew.violators

# nets over the target, with their pins over it; the limit is lowered to the target for the listing only
proc over_target {} {
    global target limit listing block
    set_max_transition $target [current_design]
    report_check_types -max_slew -violators > $listing
    set_max_transition $limit [current_design]
    set file [open $listing]
    set nets {}
    foreach line [split [read $file] "\n"] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+} $line -> pin pin_limit slew]} continue
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            set object [get_ports $pin]
        }
        set net [$block findNet [get_full_name [get_nets -of_objects $object]]]
        if {[$net getSigType] eq "CLOCK"} continue
        dict lappend nets [$net getName] [list $pin $slew]
    }
    close $file
    return $nets
}

proc driver_of {net} {
    set iterm [$net getFirstOutput]
    if {$iterm ne "NULL"} {
        return $iterm
    }
    return ""
}

# larger cells of the same function and threshold, smallest first
proc larger_sizes {master} {
    set name [$master getName]
    if {![regexp {^([A-Za-z0-9]+?)x(p?[0-9]+f?)_ASAP7_75t_(R|L|SL)$} $name -> function size vt]} {
        return {}
    }
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set sizes {}
    foreach cell [get_lib_cells ${function}x*_ASAP7_75t_$vt] {
        set other [[ord::get_db] findMaster [get_name $cell]]
        if {$other eq "NULL" || [$other getName] eq $name} continue
        set other_area [expr {[$other getWidth] * [$other getHeight]}]
        if {$other_area > $area && [$other getMTermCount] == [$master getMTermCount]} {
            dict set sizes [$other getName] $other_area
        }
    }
    return [dict keys [lsort -stride 2 -index 1 -integer $sizes]]
}

# Rows and what stands in them, so that a cell is sized up only where it fits in its own place
# and no cell of the start database moves.
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] $inst
}

proc fits_in_place {inst} {
    global row_spans row_cells
    set box [$inst getBBox]
    set y [$box yMin]
    set inside 0
    foreach span [expr {[dict exists $row_spans $y] ? [dict get $row_spans $y] : {}}] {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach other [dict get $row_cells $y] {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]} {
            return 0
        }
    }
    return 1
}

proc worst_on {net} {
    set worst 0
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# worst setup slack of the paths through the given pins
proc setup_through {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A weak combinational driver is sized up in its own place while that cures the net.
proc size_driver {inst net} {
    global target
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} {
        return ""
    }
    set old [$master getName]
    set chosen ""
    foreach size [larger_sizes $master] {
        replace_cell [get_cells [$inst getName]] $size
        if {![fits_in_place $inst]} break
        set chosen $size
        if {[worst_on $net] <= $target} break
    }
    replace_cell [get_cells [$inst getName]] [expr {$chosen eq "" ? $old : $chosen}]
    return $chosen
}

# A late pin on a long wire gets a buffer halfway from the driver, and a net that its driver
# can't carry gets one next to the driver.
proc buffer_net {name driver_inst loads} {
    global buffer_cell
    if {$driver_inst ne ""} {
        set source [center $driver_inst]
    } else {
        set source [pin_xy [get_ports [get_full_name [get_nets $name]]]]
    }
    if {$loads eq ""} {
        return [insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] \
                    -location [microns $source] -buffer_name b0_slew -net_name b0_slew_net]
    }
    set x 0
    set y 0
    foreach pin $loads {
        lassign [pin_xy $pin] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    set x [expr {($x / [llength $loads] + [lindex $source 0]) / 2}]
    set y [expr {($y / [llength $loads] + [lindex $source 1]) / 2}]
    return [insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
                -location [microns [list $x $y]] -buffer_name b0_slew -net_name b0_slew_net]
}

# A fix must not take the paths through the net below the worst setup slack of the start, so
# that the ECO leaves setup where A0 had it. A net over the limit is fixed in any case.
time_layout $results/7_1_slew.spef
set floor [expr {max($::env(B0_SETUP_TARGET), [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack])}]
puts [format "slew: setup floor %.1f ps" $floor]

# A buffer costs at least its own delay at SS, so nets with less setup slack above the floor are
# not tried, and nets left once are not tried again.
set buffer_delay 15
set left_once {}

set before ""
for {set round 1} {$round <= 3} {incr round} {
    if {$round > 1} {
        time_layout $results/7_1_slew.spef
    }
    set nets [over_target]
    if {$before eq ""} {
        set before [dict size $nets]
    }
    puts "slew round $round: [dict size $nets] nets over $target ps"
    if {[dict size $nets] == 0} break

    dict for {name pins} $nets {
        set net [$block findNet $name]
        set worst [lindex [lsort -real -decreasing -index 1 $pins] 0]
        set wire [$net getWire]
        set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
        set driver [driver_of $net]
        set driver_inst ""
        set driver_slew 0
        set driver_name "port $name"
        set through {}
        if {$driver ne ""} {
            set driver_inst [$driver getInst]
            set driver_name [$driver_inst getName]/[[$driver getMTerm] getName]
            set driver_slew [get_property [get_pins $driver_name] slew_max]
            lappend through [get_pins $driver_name]
        }
        set loads {}
        foreach row $pins {
            set pin [get_pins -quiet [lindex $row 0]]
            if {$pin ne "" && [get_property $pin direction] eq "input"} {
                lappend loads $pin
            }
        }
        lappend through {*}$loads
        set note [format "net %s %.1f ps at %s, %.1f um, driver %s %.1f ps" $name [lindex $worst 1] [lindex $worst 0] $length $driver_name $driver_slew]
        if {$driver_name in $left_once} continue

        if {$driver_slew > $target} {
            set old [[$driver_inst getMaster] getName]
            set size [size_driver $driver_inst $net]
            if {$size ne ""} {
                set slack [setup_through $through]
                if {[worst_on $net] <= $target && $slack >= $floor} {
                    clear_wires $driver_inst
                    puts $changes [join [list resized [$driver_inst getName] $old $size $name] "\t"]
                    puts [format "%s: %s sized to %s, %.1f ps, setup %.1f ps" $note $old $size [worst_on $net] $slack]
                    continue
                }
                replace_cell [get_cells [$driver_inst getName]] $old
            }
            set loads {}
        } elseif {$loads eq ""} {
            puts "$note: left, no input pin over the target"
            lappend left_once $driver_name
            continue
        }
        set slack [setup_through $through]
        if {$slack - $buffer_delay < $floor && [lindex $worst 1] <= $limit} {
            puts [format "%s: left under the %.0f ps limit, with %.1f ps of setup slack" $note $limit $slack]
            lappend left_once $driver_name
            continue
        }

        set buffer [buffer_net $name $driver_inst $loads]
        set output [get_pins [get_full_name $buffer]/Y]
        set slack [setup_through [concat $through $output]]
        set cured [expr {[worst_on $net] <= $target && [worst_on [$block findNet [get_full_name [get_nets -of_objects $output]]]] <= $target}]
        if {$slack < $floor && [lindex $worst 1] <= $limit} {
            remove_buffers [list $buffer]
            puts [format "%s: left under the %.0f ps limit, a buffer would leave setup at %.1f ps" $note $limit $slack]
            lappend left_once $driver_name
            continue
        }
        puts $changes [join [list added [get_full_name $buffer] $buffer_cell $name] "\t"]
        puts [format "%s: %s (%s) added, %.1f ps, setup %.1f ps%s" $note [get_full_name $buffer] $buffer_cell \
                  [worst_on $net] $slack [expr {$cured ? "" : ", not cured"}]]
    }
}

time_layout $results/7_1_slew.spef
set left [over_target]
puts "slew: $before nets over $target ps before, [dict size $left] after"
dict for {name pins} $left {
    puts "slew: left $name [lindex [lsort -real -decreasing -index 1 $pins] 0]"
}
close $changes
write_db $::env(B0_DIR)/7_1_slew.odb
