source flow/setup.tcl
if {![file exists $::env(COUNT_DB)]} {
    error "$::env(COUNT_DB) missing"
}
read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# standard cells by function, taps apart, fill left out
set count {}
set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set name [$master getName]
    if {[string match FILLER* $name]} continue
    regsub {_ASAP7_75t_(L|R|SL)$} $name {} function
    regsub {x[0-9p]+(DC)?$} $function {} function
    if {[string match TAPCELL* $name]} {
        set function taps
    }
    if {![dict exists $count $function]} {
        dict set count $function 0
        dict set area $function 0.0
    }
    dict incr count $function
    dict set area $function [expr {[dict get $area $function] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cells 0
set total 0.0
dict for {function number} $count {
    if {$function eq "taps"} continue
    incr cells $number
    set total [expr {$total + [dict get $area $function]}]
}
puts [format "standard cells %d, area %.1f um2, taps %d (%.1f um2) apart" $cells $total \
          [dict get $count taps] [dict get $area taps]]
foreach function {SDFH BUF INV HB1 HB2 HB3 HB4 ICG} {
    if {[dict exists $count $function]} {
        puts [format "%-5s %6d cells %8.1f um2" $function [dict get $count $function] [dict get $area $function]]
    }
}

# hold buffers whose chain of buffers ends at an SRAM input pin
proc first_loads {inst} {
    set loads {}
    foreach pin [$inst getITerms] {
        if {[$pin getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            if {[$load getIoType] eq "INPUT"} { lappend loads $load }
        }
    }
    return $loads
}
set hold 0
set sram_hold 0
foreach inst [$block getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    incr hold
    set todo [list $inst]
    set seen {}
    set reaches_sram 0
    while {[llength $todo] > 0 && !$reaches_sram} {
        set todo [lassign $todo current]
        foreach load [first_loads $current] {
            set next [$load getInst]
            set master [[$next getMaster] getName]
            if {$master eq $::env(SRAM_MACRO)} {
                set reaches_sram 1
            } elseif {[regexp {^(BUF|HB)} $master] && ![dict exists $seen $next]} {
                dict set seen $next 1
                lappend todo $next
            }
        }
    }
    incr sram_hold $reaches_sram
}
puts "hold buffers $hold, $sram_hold of them on SRAM input paths"
