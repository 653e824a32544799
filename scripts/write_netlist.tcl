read_db $::env(NETLIST_DB)

# tap cells carry no logic and have no simulation model
set taps [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match TAPCELL* $master]} continue
    set master
}]]
write_verilog -remove_cells $taps $::env(NETLIST_FILE)
