set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set_thread_count $::env(THREADS)

# typical corner, as the sign-off takes power
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib

read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)

# net activity from the netlist simulation, given to every pin of the net
set table [open $::env(POWER_NETS)]
lassign [gets $table] key duration
if {$key ne "duration_ps" || ![string is double -strict $duration]} {
    error "$::env(POWER_NETS): first line is not the duration"
}
while {[gets $table line] >= 0} {
    if {[llength $line] != 4} { error "$::env(POWER_NETS): line not understood: $line" }
    lassign $line name high unknown toggles
    set known [expr {double($duration - $unknown)}]
    set activity($name) [list [expr {$toggles / ($duration * 1e-3)}] [expr {$known > 0 ? $high / $known : 0.0}]]
}
close $table

# densities in transitions per ns, read back below in transitions per second
set_cmd_units -time ns
set pins 0
set annotated 0
set missing {}
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    set net_pins [get_pins -quiet -of_objects $net]
    set net_ports [get_ports -quiet -of_objects $net]
    incr pins [expr {[llength $net_pins] + [llength $net_ports]}]
    if {![info exists activity($name)]} {
        lappend missing $name
        continue
    }
    lassign $activity($name) density duty
    if {[llength $net_pins]} { set_power_activity -pins $net_pins -density $density -duty $duty }
    if {[llength $net_ports]} { set_power_activity -input_ports $net_ports -density $density -duty $duty }
    incr annotated [expr {[llength $net_pins] + [llength $net_ports]}]
}
puts "ACTIVITY pins $pins annotated $annotated nets_without_activity [llength $missing] duration_ps $duration"
foreach name [lrange $missing 0 19] { puts "ACTIVITY missing $name" }
puts "ACTIVITY clk [get_property [get_ports clk] activity]"

# one pin read back, to hold the units
set probe_net [lsearch -inline -regexp [array names activity] {^_[0-9]+_$}]
set probe [lindex [get_pins -of_objects [get_nets $probe_net]] 0]
set given [expr {[lindex $activity($probe_net) 0] * 1e9}]
set read [lindex [get_property $probe activity] 0]
if {$given > 0 && abs($read / $given - 1.0) > 0.01} {
    error "activity of [get_full_name $probe] reads $read per second, $given given"
}
puts "ACTIVITY probe [get_full_name $probe] $read per second"

report_power -digits 6
report_power -digits 6 -instances [get_cells -filter "ref_name == $::env(SRAM_MACRO)" *]
foreach pin [get_pins -filter "lib_pin_name == clk" -of_objects [get_cells -filter "ref_name == $::env(SRAM_MACRO)" *]] {
    puts "SRAM_CLOCK [get_full_name $pin] [get_property $pin activity]"
}
