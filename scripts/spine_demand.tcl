source flow/setup.tcl
if {![file exists $::env(DEMAND_DB)]} {
    error "$::env(DEMAND_DB) missing"
}
read_db $::env(DEMAND_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }

# SRAMs by bank, and the spine between the two columns
set banks {}
set spine_left 0
set spine_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} continue
    regexp {u_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    dict set banks $bank $inst
    set box [$inst getBBox]
    if {$bank < 4} {
        set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
    }
}
if {[dict size $banks] != 8} {
    error "expected 8 SRAMs of $::env(SRAM_MACRO), found [dict size $banks]"
}

# Before placement, pins of the SRAMs and ports stand where the floorplan put them, registers of a
# bank and cells on an SRAM pin's net beside the SRAM, other registers in the middle band, and each
# other logic cell at the mean of the nets that it joins, found by repeated averaging. A net crosses an SRAM row when its pins lie both
# above and below the row. The clock and nets of more than 64 pins are left out.
set band_low [[[dict get $banks 2] getBBox] yMax]
set band_high [[[dict get $banks 1] getBBox] yMin]
set band_middle [expr {($band_low + $band_high) / 2.0}]
set bank_middle {}
dict for {bank inst} $banks {
    set box [$inst getBBox]
    dict set bank_middle $bank [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set position {}
set free {}
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] > 64} continue
    set members {}
    set fixed {}
    set kind other
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[[$inst getMaster] isBlock]} {
            lappend fixed [lindex [$iterm getAvgXY] 2]
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set members {}
                set fixed {}
                break
            }
        } else {
            lappend members $name
            if {![dict exists $position $name]} {
                if {[regexp {^u_bank\\?\[(\d+)\\?\]} $name -> bank]} {
                    dict set position $name [dict get $bank_middle $bank]
                } else {
                    dict set position $name $band_middle
                    if {[[$inst getMaster] isSequential] == 0} {
                        dict set free $name {}
                    }
                }
            }
        }
        if {[regexp {^u_bank\\?\[} $name]} {
            set kind bank
        }
    }
    foreach bterm [$net getBTerms] {
        lappend fixed [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] yMin]
        if {[regexp {^(lrn_|lrsp_)} [$bterm getName]]} {
            set kind learn
        }
    }
    if {$fixed ne "" && [$net getBTermCount] == 0} {
        foreach member $members {
            dict set position $member [lindex $fixed 0]
            dict unset free $member
        }
    }
    if {[llength $members] + [llength $fixed] > 1} {
        lappend nets [list $members $fixed $kind]
        foreach member $members {
            if {[dict exists $free $member]} {
                dict lappend free $member [expr {[llength $nets] - 1}]
            }
        }
    }
}

proc net_mean {net} {
    lassign $net members fixed
    set sum 0.0
    foreach member $members {
        set sum [expr {$sum + [dict get $::position $member]}]
    }
    foreach y $fixed {
        set sum [expr {$sum + $y}]
    }
    return [expr {$sum / ([llength $members] + [llength $fixed])}]
}

for {set round 0} {$round < 30} {incr round} {
    set means {}
    foreach net $nets {
        lappend means [net_mean $net]
    }
    dict for {name joined} $free {
        if {$joined eq ""} continue
        set sum 0.0
        foreach index $joined {
            set sum [expr {$sum + [lindex $means $index]}]
        }
        dict set position $name [expr {$sum / [llength $joined]}]
    }
}

set spans {}
foreach net $nets {
    lassign $net members fixed kind
    set ys $fixed
    foreach member $members {
        lappend ys [dict get $position $member]
    }
    set ys [lsort -real $ys]
    lappend spans [list [lindex $ys 0] [lindex $ys end] $kind]
}

# vertical tracks of the spine less those under the grid's straps, by layer
proc free_tracks {layer_name low high} {
    set layer [$::tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set straps {}
    foreach net [$::block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box yMax] < $low || [$box yMin] > $high} continue
                lappend straps [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
            }
        }
    }
    set tracks 0
    foreach x [[$::block findTrackGrid $layer] getGridX] {
        if {$x <= $::spine_left || $x >= $::spine_right} continue
        set covered 0
        foreach strap $straps {
            if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            incr tracks
        }
    }
    return $tracks
}

# Demand at each SRAM row: crossing nets, and beside the two facing SRAMs the select wires, which
# run from each read data pin to the write data pin of the same bit some 40 um higher, one track each
# at the cut between the two pin groups.
set report [open $::env(DEMAND_REPORT) w]
puts $report [format "spine %.2f to %.2f um (%.2f um)" [um $spine_left] [um $spine_right] [um [expr {$spine_right - $spine_left}]]]
puts $report [format "%-10s %9s %8s %6s %6s %8s %7s %5s %5s %5s %9s" row "y" bank learn other "selects" demand M3 M5 M7 "M5+M7"]
foreach {row west east} {outer_north 0 4 inner_north 1 5 inner_south 2 6 outer_south 3 7} {
    set box [[dict get $banks $west] getBBox]
    set cross {bank 0 learn 0 other 0}
    foreach span $spans {
        lassign $span low high kind
        if {$low < [$box yMin] && $high > [$box yMax]} {
            dict incr cross $kind
        }
    }
    set selects 0
    foreach bank [list $west $east] {
        set sram [dict get $banks $bank]
        foreach iterm [$sram getITerms] {
            if {[string match "wd_in*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                incr selects
            }
        }
    }
    set demand [expr {[dict get $cross bank] + [dict get $cross learn] + [dict get $cross other] + $selects}]
    set supply {}
    foreach layer {M3 M5 M7} {
        dict set supply $layer [free_tracks $layer [$box yMin] [$box yMax]]
    }
    puts $report [format "%-10s %4.0f-%4.0f %8d %6d %6d %8d %7d %5d %5d %5d %8.0f%%" $row [um [$box yMin]] [um [$box yMax]] \
                      [dict get $cross bank] [dict get $cross learn] [dict get $cross other] $selects $demand \
                      [dict get $supply M3] [dict get $supply M5] [dict get $supply M7] \
                      [expr {100.0 * $demand / ([dict get $supply M5] + [dict get $supply M7])}]]
}
close $report
puts "wrote $::env(DEMAND_REPORT)"
