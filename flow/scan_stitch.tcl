set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# source port of a clock net, through clock gates, buffers and inverters
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} { error "no clock source found for [$inst getName]" }
    dict lappend domains $clock $inst
}

# chains per domain: enough to stay within the length limit, the rest to the longest chains
set chains_left $::env(SCAN_CHAINS)
set max_length $::env(SCAN_MAX_LENGTH)
set chain_count {}
dict for {clock flops} $domains {
    set count [expr {max(1, int(ceil([llength $flops] / double($max_length))))}]
    dict set chain_count $clock $count
    incr chains_left -$count
}
if {$chains_left < 0} { error "more chains needed than the $::env(SCAN_CHAINS) scan ports" }
for {} {$chains_left > 0} {incr chains_left -1} {
    set longest ""
    set longest_length 0
    dict for {clock flops} $domains {
        set length [expr {double([llength $flops]) / [dict get $chain_count $clock]}]
        if {$length > $longest_length} { set longest $clock; set longest_length $length }
    }
    dict incr chain_count $longest
}

# order each domain in a snake of horizontal strips, then cut it into chains
# Domains go in name order, so the core domain (clk) takes the first chains and the fabric
# domain (hclk) the last one, as the constraints expect.
set strip [expr {round(4.32 * $dbu)}]
set chains {}
foreach clock [lsort [dict keys $domains]] {
    set flops [dict get $domains $clock]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $strip}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    set count [dict get $chain_count $clock]
    set length [expr {int(ceil([llength $ordered] / double($count)))}]
    for {set start 0} {$start < [llength $ordered]} {incr start $length} {
        lappend chains [list $clock [lrange $ordered $start [expr {$start + $length - 1}]]]
    }
}

# the constraints time the last chain's ports on hclk
if {[lindex $chains end 0] ne "hclk" || [dict get $chain_count hclk] != 1} {
    error "the fabric domain must fill exactly the last scan chain"
}

# stitch from scan_in to scan_out
set index 0
set chain_list [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain $chains {
    lassign $chain clock flops
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out is tied low in the netlist: the port buffer is moved from the tie to the chain end
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set buffer [[$out_net getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[$tie_net getFirstOutput] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts [format "scan chain %2d: %-5s %4d flops" $index $clock [llength $flops]]
    puts $chain_list [join [concat $clock [lmap inst $flops { $inst getName }]]]
    incr index
}
close $chain_list
