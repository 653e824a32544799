source flow/setup.tcl

# a placed database, or a netlist linked against the kit's views
if {[info exists ::env(DUMP_DB)]} {
    read_db $::env(DUMP_DB)
} else {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach tag {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform/lef/$::env(SRAM_MACRO).lef
    read_verilog $::env(DUMP_NETLIST)
    link_design $::env(DESIGN_NAME)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(DUMP_OUT) w]

# one line per cell, then one per connected pin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    if {[$inst isPlaced]} {
        lassign [$inst getLocation] x y
        set place [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    } else {
        set place "- -"
    }
    puts $out "cell [$inst getName] $master $place"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        puts $out "pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $out "port [$bterm getName] [$bterm getIoType] [$net getName]"
}
close $out
