source flow/corners.tcl
set results $::env(RESULTS_DIR)
read_db $results/3_place.odb
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# The platform's clock wire estimate is about 51 ohm/um, while the tree is routed on M5 and above at 19.
set_wire_rc -clock -layer M5

# core and fabric trees
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW)

# In a longer strip the tree builder balances each SRAM clock gate's branch against the registers with
# a buffer behind the gate, which takes away the SRAM's clock advance. A level may remove those buffers
# and give the gates back their own cell.
set block [ord::get_db_block]
if {[info exists ::env(SRAM_GATE_NETS_KEPT)]} {
    set gate_buffers {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} continue
        set driver [[[$inst findITerm clk] getNet] getFirstOutput]
        while {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
            lappend gate_buffers [[$driver getInst] getName]
            set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
        }
        if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} {
            error "no clock gate in front of [$inst getName]"
        }
        [$driver getInst] swapMaster [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
    }
    if {$gate_buffers ne ""} {
        remove_buffers {*}$gate_buffers
    }
    puts "[llength $gate_buffers] buffers removed behind the SRAM clock gates"
}

# SRAM clock gates
# A gate in front of an SRAM would add its delay to the SRAM pin alone and eat the advance that the
# launch registers' chain gives. A level may clock each gate from the tree so many levels above its
# leaf buffer, which takes about one buffer's delay per level out of the SRAM branch.
if {[info exists ::env(SRAM_GATE_TAP_UP)]} {
    set tapped {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} continue
        foreach pin [[[$inst findITerm clk] getNet] getITerms] {
            if {[$pin getIoType] ne "OUTPUT"} continue
            set gate_clock [[$pin getInst] findITerm CLK]
            set upper [$gate_clock getNet]
            for {set level 0} {$level < $::env(SRAM_GATE_TAP_UP)} {incr level} {
                set leaf [[$gate_clock getNet] getFirstOutput]
                if {$leaf eq "NULL" || [[$leaf getInst] findITerm A] eq "NULL"} break
                set upper [[[$leaf getInst] findITerm A] getNet]
                $gate_clock disconnect
                $gate_clock connect $upper
            }
            puts "[[$pin getInst] getName] clocked from [$upper getName]"
            dict lappend tapped [$upper getName] $gate_clock
        }
    }
    # Where several gates join one branch, their clock pins lie far apart and load its buffer, so a
    # level may give them a buffer of their own beside it, fed from the same net.
    if {[info exists ::env(SRAM_GATE_TAP_DRIVER)]} {
        set dbu [$block getDefUnits]
        dict for {name pins} $tapped {
            if {[llength $pins] < 2} continue
            set driver [[[lindex $pins 0] getNet] getFirstOutput]
            if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
            set source [[[$driver getInst] findITerm A] getNet]
            lassign [[$driver getInst] getLocation] x y
            insert_buffer -buffer_cell $::env(SRAM_GATE_TAP_DRIVER) -load_pins [lmap pin $pins { sta::db_to_sta_pin $pin }] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name sram_gate_clkbuf -net_name sram_gate_clk
            set buffer [[[[lindex $pins 0] getNet] getFirstOutput] getInst]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $source
            puts "[llength $pins] gates of $name clocked through [$buffer getName] from [$source getName]"
        }
    }
}

# SRAM launch registers
# The tree clocks each SRAM together with its bank registers. The registers that drive the SRAM inputs
# then get a short chain of clock buffers of their own, so that the SRAM is clocked ahead of them. That
# early edge gives the SRAM its 50 ps of input hold with few delay cells, and the paths into the SRAM
# keep most of the cycle for setup. The learn write data feeds every bank and is delayed once.
# The chain is made of SLVT cells because their delay grows least from FF to SS, and the advance
# must meet SRAM hold at FF while staying within the cycle-5 budget at SS.
set_propagated_clock [all_clocks]
set launch {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} continue
    foreach register [get_fanin -flat -startpoints_only -only_cells -to [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]] {
        if {[get_full_name $register] eq ""} continue
        set register_inst [sta::sta_to_db_inst $register]
        if {![string match SDF* [[$register_inst getMaster] getName]]} continue
        set clock_pin [$register_inst findITerm CLK]
        dict set launch [[$clock_pin getNet] getName] [$register_inst getName] $clock_pin
    }
}
set delayed 0
dict for {net pins} $launch {
    set loads [lmap pin [dict values $pins] { sta::db_to_sta_pin $pin }]
    foreach cell $::env(SRAM_LAUNCH_BUFFERS) {
        insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name sram_launch_clkbuf -net_name sram_launch_clk
    }
    incr delayed [llength $loads]
}
puts "$delayed SRAM launch registers behind [dict size $launch] chains of $::env(SRAM_LAUNCH_BUFFERS)"
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

# repair at both corners
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# Where a short input path and long setup paths meet in one gate before a register, the hold repair
# would put its delay cells on the shared D net. Those nets are held, so that the cells go on the
# short path's own branch.
set hold_kept {}
if {[info exists ::env(HOLD_KEEP_OFF_D)]} {
    set hold_kept [get_nets -of_objects [get_pins -of_objects [get_cells $::env(HOLD_KEEP_OFF_D)] -filter "name == D"]]
    set_dont_touch $hold_kept
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {[llength $hold_kept] > 0} {
    unset_dont_touch $hold_kept
}
detailed_placement
check_placement

write_db $results/4_cts.odb
write_def $results/4_cts.def

# reports
set reports $results/reports
estimate_parasitics -placement
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency -include_internal_latency >> $reports/4_cts_skew.rpt
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -format end > $reports/4_cts_${corner}_setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -sort_by_slack -format end > $reports/4_cts_${corner}_hold.rpt
}
report_worst_slack -max -digits 1 > $reports/4_cts_summary.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_summary.rpt
report_tns -digits 1 >> $reports/4_cts_summary.rpt
report_design_area >> $reports/4_cts_summary.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/4_cts_summary.rpt
