# scan_en tree
# The port buffer's net reaches every scan flop and clock gate. Its loads are cut in halves across
# the longer side of their box until each part holds at most SCAN_ENABLE_CLUSTER pins, and each part
# gets one buffer at its centre. The buffers are then grouped the same way once more, and the
# transition repair that follows is left only the few nets above them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell $::env(SCAN_ENABLE_TREE)
set cluster $::env(SCAN_ENABLE_CLUSTER)

proc pin_place {pin} {
    lassign [$pin getAvgXY] found x y
    if {!$found} {
        lassign [[$pin getInst] getLocation] x y
    }
    return [list $x $y]
}

proc split_pins {pins places size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs [lmap pin $pins { lindex [dict get $places $pin] 0 }]
    set ys [lmap pin $pins { lindex [dict get $places $pin] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -command [list compare_on $places $axis] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_pins [lrange $sorted 0 $half-1] $places $size] \
                   [split_pins [lrange $sorted $half end] $places $size]]
}

proc compare_on {places axis first second} {
    return [expr {[lindex [dict get $places $first] $axis] - [lindex [dict get $places $second] $axis]}]
}

proc buffer_parts {net size level} {
    global cell dbu
    set places {}
    set pins {}
    foreach pin [$net getITerms] {
        if {[$pin getIoType] ne "INPUT"} continue
        lappend pins $pin
        dict set places $pin [pin_place $pin]
    }
    set buffers {}
    foreach part [split_pins $pins $places $size] {
        set x 0.0
        set y 0.0
        foreach pin $part {
            lassign [dict get $places $pin] pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set count [llength $part]
        set location [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
        set loads [lmap pin $part { sta::db_to_sta_pin $pin }]
        lappend buffers [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
                             -buffer_name scan_enable_buf$level -net_name scan_enable$level]
    }
    puts "scan_en level $level: [llength $pins] loads in [llength $buffers] parts"
    return [llength $buffers]
}

set port_net [[$block findBTerm scan_en] getNet]
set root {}
foreach pin [$port_net getITerms] {
    set inst [$pin getInst]
    foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT"} { set root [$output getNet] }
    }
}
if {$root eq "" || $root eq "NULL"} {
    error "scan_en has no port buffer"
}

buffer_parts $root $cluster 1
buffer_parts $root $cluster 2
