source flow/setup.tcl
set results $::env(RESULTS_DIR)
set out $::env(STEPS_DIR)
file mkdir $out
read_db $::env(SCAN_DB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snapshot {step} {
    set file [open $::out/$step.cells w]
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master]} continue
        puts $file "[$inst getName] $master"
    }
    close $file
}

# slew, load and span of every net driven by a cell or a port
proc net_report {step} {
    set file [open $::out/$step.nets w]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set terms [concat [$net getITerms] [$net getBTerms]]
        if {[llength $terms] < 2} continue
        set sta_net [get_nets -quiet [$net getName]]
        if {$sta_net eq ""} continue
        set slew 0.0
        set xs {}
        set ys {}
        foreach pin [get_pins -quiet -of_objects $sta_net] {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} { lappend xs $x; lappend ys $y }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
        if {[llength $xs] < 2} continue
        set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
        set driver [$net getFirstOutput]
        set driver_name [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
        set driver_cell [expr {$driver eq "NULL" ? "-" : [[[$driver getInst] getMaster] getName]}]
        puts $file [format "%s %s %s %d %.1f %.3f %.1f" [$net getName] $driver_name $driver_cell \
                        [expr {[llength $terms] - 1}] $slew [get_property $sta_net capacitance] $span]
    }
    close $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out/$step.violators
}

snapshot 0_scan
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/scan_stitch.tcl
snapshot 1_stitch

buffer_ports -buffer_cell $::env(PORT_BUFFER)
snapshot 2_buffer_ports

global_placement -skip_io -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement
net_report 3_before_repair_design

# a trial limit replaces the constraints' transition before the first repair
if {[info exists ::env(TRIAL_MAX_TRANSITION)]} {
    set_max_transition $::env(TRIAL_MAX_TRANSITION) [current_design]
}
repair_design -slew_margin $::env(TRIAL_SLEW_MARGIN) -cap_margin 10
snapshot 3_repair_design
net_report 3_after_repair_design
write_db $out/3_repair_design.odb
if {[info exists ::env(TRIAL_MAX_TRANSITION)]} {
    report_worst_slack -max -digits 1
    exit
}

repair_timing -setup
snapshot 4_repair_timing
detailed_placement
improve_placement

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
snapshot 5_repair_design
write_db $out/3_place.odb
