set eco_input $::env(B0_DIR)/7_3_setup.odb
set eco_changes $::env(B0_DIR)/7_4_route.changes
source eco/load.tcl
set reports $results/reports
file mkdir $reports

# cells that the ECO added, from the steps' lists
set added {}
foreach step {7_1_slew 7_2_hold 7_3_setup} {
    set file [open $results/$step.changes]
    foreach line [split [read $file] "\n"] {
        lassign [split $line "\t"] kind name
        if {$kind eq "added"} {
            lappend added $name
        }
    }
    close $file
}
puts "route: [llength $added] added cells to place"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# Every cell of the start database, sized ones too, is locked while the added cells are legalized.
set locked {}
set places {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $added || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
    if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
        puts $changes [join [list moved [$inst getName] [[$inst getMaster] getName]] "\t"]
    }
}
check_placement

global_route -end_incremental -congestion_report_file $reports/7_4_congestion.rpt

# A routed block can stop on DRT-1231, a pin without a way in, on nets that the ECO did not touch.
# The wires of those nets are removed as well and the route is run once more.
proc route {} {
    global reports
    detailed_route -output_drc $reports/7_4_route_drc.rpt -droute_end_iter 64 -verbose 1
}
if {[catch route message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    puts "route: $message"
    set cleared 0
    foreach word [regexp -all -inline {[^\s,;:()']+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL"} {
            set iterm [$block findITerm $word]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            puts $changes [join [list rerouted [$net getName]] "\t"]
            incr cleared
        }
    }
    puts "route: wires of $cleared nets removed, routing again"
    global_route -start_incremental
    global_route -end_incremental
    route
}

# fill every row again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

close $changes
write_db $results/7_4_route.odb
