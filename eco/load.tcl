source flow/corners.tcl
read_db $eco_input
set ::clock_tree_built 1
read_sdc eco/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# shift paths are timed and repaired together with the functional ones, as in the flow
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(B0_DIR)
set changes [open $eco_changes w]

# Nets that the ECO left alone keep the parasitics of A0 as the sign-off extracts them. Nets that it
# changed, whose wires its edits removed, are dropped from that SPEF and keep estimates from their
# placement. One read a corner, since a single read left fast-corner hold some ps off.
proc time_layout {spef} {
    global block
    estimate_parasitics -placement
    set changed [open $spef.changed w]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
        puts $changed [$net getName]
    }
    close $changed
    puts [exec python3 eco/spef_without.py $::env(B0_DIR)/a0.spef $spef.changed $spef]
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# A resized cell's pins lie elsewhere, so its nets are routed again.
proc clear_wires {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# place of a pin or port in database units
proc pin_xy {pin} {
    global block
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]]} {
        set box [[$block findBTerm $name] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {xy} {
    global dbu
    return [lmap value $xy { expr {double($value) / $dbu} }]
}
