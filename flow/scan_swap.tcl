source flow/setup.tcl
set results $::env(RESULTS_DIR)
read_db $results/2_1_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# plain flops to their scan twins
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
    set name [$inst getName]
    # a synchronizer's first stage stays a plain flop, so no chain passes through it
    if {[regexp $::env(SYNC_FIRST_STAGE) $name]} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops replaced, [llength $kept] synchronizer first stages kept"
foreach name $kept { puts "  kept $name" }

write_db $results/2_2_scan.odb
