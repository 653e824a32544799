# drivers sized for their loads
# Before the transition repair, a driver whose output misses the repair's target is moved up to the
# next drive of its own kind and threshold, as long as its growth stays below the area of the
# smallest buffer. A flop or gate of drive 1 with a few close loads then needs no buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set target $::env(SIZE_DRIVERS_TARGET)
set buffer_master [$db findMaster $::env(SIZE_DRIVERS_BUFFER)]
set buffer_area [expr {double([$buffer_master getWidth]) * [$buffer_master getHeight]}]
set report_file $::env(RESULTS_DIR)/reports/3_place_size_drivers.rpt
file mkdir [file dirname $report_file]

proc master_area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set_max_transition $target [current_design]
set first_master {}
for {set pass 1} {$pass <= 4} {incr pass} {
    estimate_parasitics -placement
    report_check_types -max_slew -violators > $report_file
    set handle [open $report_file]
    set pins {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $handle
    set sized 0
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set db_pin [sta::sta_to_db_pin $pin]
        if {[$db_pin getIoType] ne "OUTPUT" || [[$db_pin getNet] getSigType] eq "CLOCK"} continue
        set inst [$db_pin getInst]
        if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
        set master [$inst getMaster]
        if {![regexp {^([A-Za-z0-9]+)x([0-9]+)_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind drive vt]} continue
        if {![dict exists $first_master $inst]} {
            dict set first_master $inst $master
        }
        set start_area [master_area [dict get $first_master $inst]]
        for {set next [expr {$drive + 1}]} {$next <= 16} {incr next} {
            set stronger [$db findMaster ${kind}x${next}_ASAP7_75t_$vt]
            if {$stronger ne "NULL"} break
        }
        if {$stronger eq "NULL" || [master_area $stronger] - $start_area >= $buffer_area} continue
        $inst swapMaster $stronger
        incr sized
    }
    puts "driver sizing pass $pass: [llength $pins] pins over $target ps, $sized drivers sized up"
    if {$sized == 0} break
}

# the constraints' own limit again
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
puts "driver sizing: [dict size $first_master] drivers sized up in all"
