# port buffers restored
# Each input port that is read and no longer meets a single buffer or inverter gets a buffer again. An output
# port without one stops the flow, since none has been seen to lose it.
proc repeater {pin} {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set restored {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $port]]
    if {[llength $loads] == 0 || ([llength $loads] == 1 && [repeater $loads])} continue
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects $port] -buffer_name port_input -net_name port_input
    lappend restored $name
}
foreach port [all_outputs] {
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
    if {[llength $drivers] != 1 || ![repeater $drivers]} {
        error "output [get_full_name $port] is not driven by a buffer or inverter alone"
    }
}
puts "port buffers restored at [llength $restored] inputs: $restored"
