set eco_input $::env(B0_DIR)/7_1_slew.odb
set eco_changes $::env(B0_DIR)/7_2_hold.changes
source eco/load.tcl

set target $::env(B0_HOLD_TARGET)
set setup_target $::env(B0_SETUP_TARGET)
set delay_cells $::env(B0_DELAY_CELLS)
set reach [expr {round(1.5 * $dbu)}]

# endpoints under the target at either corner, with the worse slack
proc short_ends {} {
    global target
    set ends {}
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $target \
                          -group_path_count 100000 -endpoint_path_count 1] {
            set pin [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $ends $pin] || [dict get $ends $pin] > $slack} {
                dict set ends $pin $slack
            }
        }
    }
    return $ends
}

# Delay cells go into the free strip beside an SRAM's pin edge, or beside the port, and next to a register.
proc delay_place {pin} {
    global block reach
    lassign [pin_xy $pin] x y
    if {[llength [get_ports -quiet [get_full_name $pin]]]} {
        set die [$block getDieArea]
        set x [expr {min(max($x, [$die xMin] + $reach), [$die xMax] - $reach)}]
        set y [expr {min(max($y, [$die yMin] + $reach), [$die yMax] - $reach)}]
        return [microns [list $x $y]]
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set x [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $reach : [$box xMax] + $reach}]
    }
    return [microns [list $x $y]]
}

set delayed {}
set refused {}
set before ""
for {set round 1} {$round <= 4} {incr round} {
    time_layout $results/7_2_hold.spef
    set ends [short_ends]
    if {$before eq ""} {
        set before [dict size $ends]
    }
    puts "hold round $round: [dict size $ends] endpoints under $target ps"
    if {[dict size $ends] == 0} break

    dict for {name slack} $ends {
        if {$name in $refused} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports $name]
        }
        set setup [get_property $pin slack_max]
        set note [format "endpoint %s hold %.1f ps, setup %.1f ps" $name $slack $setup]

        # An endpoint that a delay cell of this ECO already feeds gets the next larger cell.
        set net [get_nets -of_objects $pin]
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        set driver_cell [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
        if {$driver_cell ne "" && [get_full_name $driver_cell] in $delayed} {
            set old [get_property $driver_cell ref_name]
            set next [lindex $delay_cells [expr {[lsearch $delay_cells $old] + 1}]]
            if {$next ne ""} {
                replace_cell $driver_cell $next
                clear_wires [$block findInst [get_full_name $driver_cell]]
                if {[get_property $pin slack_max] < $setup_target} {
                    replace_cell $driver_cell $old
                    lappend refused $name
                    puts "$note: left, $next would break setup"
                    continue
                }
                puts $changes [join [list resized [get_full_name $driver_cell] $old $next [get_full_name $net]] "\t"]
                puts "$note: [get_full_name $driver_cell] sized to $next"
                continue
            }
        }

        set cell [lindex $delay_cells 0]
        set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [delay_place $pin] \
                        -buffer_name b0_hold -net_name b0_hold_net]
        if {[get_property $pin slack_max] < $setup_target} {
            remove_buffers [list $buffer]
            lappend refused $name
            puts "$note: left, a delay cell would break setup"
            continue
        }
        lappend delayed [get_full_name $buffer]
        puts $changes [join [list added [get_full_name $buffer] $cell [get_full_name $net]] "\t"]
        puts "$note: [get_full_name $buffer] ($cell) added"
    }
}

time_layout $results/7_2_hold.spef
set left [short_ends]
puts "hold: $before endpoints under $target ps before, [dict size $left] after"
dict for {name slack} $left {
    puts [format "hold: left %s %.1f ps" $name $slack]
}
close $changes
write_db $::env(B0_DIR)/7_2_hold.odb
