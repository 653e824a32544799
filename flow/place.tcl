source flow/setup.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_2_scan.odb
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the flow leaves scan_en and test_mode free, so that shift paths and the scan_en tree are repaired too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# SRAM clock gates
# Each gate drives one SRAM clock pin, a net that the tree builder leaves alone, so a level may give
# the gates a stronger cell here.
if {[info exists ::env(SRAM_GATE_CELL)]} {
    set gate_master [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
    set gates 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} continue
        foreach pin [[[$inst findITerm clk] getNet] getITerms] {
            if {[$pin getIoType] ne "OUTPUT"} continue
            [$pin getInst] swapMaster $gate_master
            incr gates
        }
    }
    puts "$gates SRAM clock gates as $::env(SRAM_GATE_CELL)"
}

# first placement for the scan order
global_placement -skip_io -density $::env(PLACE_DENSITY)
set with_spares [info exists ::env(SPARE_PITCH)]
if {$with_spares} {
    source flow/spares.tcl
}
source flow/scan_stitch.tcl

# a buffer at every port, so that no port meets logic directly
buffer_ports -buffer_cell $::env(PORT_BUFFER)

global_placement -skip_io -timing_driven -density $::env(PLACE_DENSITY)
if {[info exists ::env(SCAN_ENABLE_TREE)] && $::env(SCAN_ENABLE_TREE) ne ""} {
    source flow/scan_enable_tree.tcl
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# endpoints that the logic and wires alone miss, before setup repair
set reports $results/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/3_place_before_repair.rpt
report_tns -digits 1 >> $reports/3_place_before_repair.rpt

repair_timing -setup
if {$with_spares} {
    release_spares
}
detailed_placement
improve_placement

# the wire changes of the last two steps leave a few nets over the transition limit
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
check_placement

write_db $results/3_place.odb
write_def $results/3_place.def

# reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/3_place_setup.rpt
report_worst_slack -max -digits 1 > $reports/3_place_summary.rpt
report_wns -digits 1 >> $reports/3_place_summary.rpt
report_tns -digits 1 >> $reports/3_place_summary.rpt
report_design_area >> $reports/3_place_summary.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/3_place_summary.rpt

# cell count and the density of the middle band, between the inner SRAMs of the west column
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set thresholds {}
set band_bottom 0
set band_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] == 0 && [$box yMax] < [[$block getDieArea] yMax] / 2} {
            set band_bottom [expr {max($band_bottom, [$box yMax])}]
        }
        if {[$box xMin] == 0 && [$box yMin] > [[$block getDieArea] yMax] / 2} {
            set band_top [expr {min($band_top, [$box yMin])}]
        }
        continue
    }
    if {[string match TAPCELL* [$master getName]]} continue
    incr cells
    regexp {_75t_(L|R|SL)$} [$master getName] -> vt
    dict incr thresholds $vt
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set band_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    if {$y >= $band_bottom && $y < $band_top} {
        set band_area [expr {$band_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set die_width [[$block getDieArea] dx]
set band_density [expr {100.0 * $band_area / ($die_width * double($band_top - $band_bottom))}]
set summary [open $reports/3_place_summary.rpt a]
puts $summary [format "standard cells %d, area %.1f um2" $cells [expr {$cell_area / $dbu / $dbu}]]
puts $summary [format "LVT %d, RVT %d, SLVT %d, SLVT share %.1f%%" [dict get $thresholds L] \
                   [dict get $thresholds R] [dict get $thresholds SL] [expr {100.0 * [dict get $thresholds SL] / $cells}]]
puts $summary [format "middle band %.2f to %.2f um, density %.1f%%" \
                   [expr {double($band_bottom) / $dbu}] [expr {double($band_top) / $dbu}] $band_density]
close $summary
