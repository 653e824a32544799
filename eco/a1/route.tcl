# The change's nets are routed in a session of their own. Every other net keeps its wires as
# special wiring, which the router takes as fixed, and the routed nets are spliced back after.
set results $::env(A1_DIR)
set def_input $results/8_1_connect.def
source eco/a1/load_def.tcl

set changed [dict create]
set file [open $results/8_1_changed_nets.txt]
foreach name [split [string trim [read $file]] "\n"] {
    dict set changed $name 1
}
close $file

# hold every other wire
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held as special wiring"

set rerouted 0
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "route: $rerouted nets to route"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# A pin that held wires shut in (DRT-0073, DRT-1231) gets the held nets over its cell released
# and routed again with the change.
proc release_around {inst_name} {
    global block
    set box [[$block findInst $inst_name] getBBox]
    return [release_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst_name]
}

proc release_box {x0 y0 x1 y1 where} {
    global block changed
    set margin 200
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    set released 0
    foreach net [$block getNets] {
        if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set near 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox xMax] >= $x0 && [$sbox xMin] <= $x1 && [$sbox yMax] >= $y0 && [$sbox yMin] <= $y1} {
                    set near 1
                    break
                }
            }
            if {$near} break
        }
        if {!$near} continue
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        dict set changed [$net getName] 1
        incr released
    }
    puts "route: $released held nets around $where released"
    return $released
}

for {set round 1} {1} {incr round} {
    global_route -congestion_report_file $results/reports/8_2_congestion.rpt
    if {![catch {detailed_route -output_drc $results/reports/8_2_route_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
        break
    }
    if {$round == 5 || ![regexp {DRT-(0073|1231)} $message]} {
        error $message
    }
    set log [open $results/8_2_route.log]
    set text [read $log]
    close $log
    set shut {}
    foreach {whole inst_name} [regexp -all -inline {No access point for ([^/ ]+)/} $text] {
        lappend shut $inst_name
    }
    if {[llength $shut] == 0} {
        error $message
    }
    foreach inst_name [lsort -unique $shut] {
        release_around $inst_name
    }
}

# Violations that the route leaves release the held nets around them, and the changed nets there
# are routed again.
set dbu [$block getDbUnitsPerMicron]
for {set round 1} {1} {incr round} {
    set file [open $results/reports/8_2_route_drc.rpt]
    set text [read $file]
    close $file
    set boxes [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text]
    if {[llength $boxes] == 0} break
    if {$round > 3} {
        error "route: [expr {[llength $boxes] / 5}] violations left after $round rounds"
    }
    foreach {whole x0 y0 x1 y1} $boxes {
        release_box [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] "($x0, $y0)"
    }
    foreach {whole names} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach source $names {
            if {[regexp {^net:(.*)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
        }
    }
    global_route -congestion_report_file $results/reports/8_2_congestion.rpt
    detailed_route -output_drc $results/reports/8_2_route_drc.rpt -droute_end_iter 64 -verbose 1
}

set file [open $results/8_2_rerouted_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $file $name
}
close $file
puts "route: [dict size $changed] nets routed"

write_def $results/8_2_route.def
