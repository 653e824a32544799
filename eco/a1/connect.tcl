# The change is applied to the grade's routed DEF: spare pins and the taken-over flop pins move
# to the change's nets, and no cell is added, moved or resized.
set results $::env(A1_DIR)
set def_input $::env(A1_BASE_DEF)
source eco/a1/load_def.tcl

set changed [dict create]

proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        error "connect: net $name is already in the design"
    }
    odb::dbNet_create $block $name
}

proc connect {inst_name pin net_name} {
    global block changed
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "connect: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "connect: $inst_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "connect: no net $net_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set changed $net_name 1
}

source $results/8_1_plan.tcl

set file [open $results/8_1_changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    puts $file $name
}
close $file
puts "connect: [dict size $changed] nets changed"

write_def $results/8_1_connect.def
