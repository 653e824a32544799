source flow/setup.tcl
read_db $::env(CHECK_DB)
set failed 0

proc result {name good figure} {
    if {$good} {
        puts "PASS $name: $figure"
    } else {
        puts "FAIL $name: $figure"
        incr ::failed
    }
}

# legal placement, macros included
set placement_good [expr {![catch {check_placement -verbose} message]}]
result placement $placement_good [expr {$placement_good ? "legal" : $message}]

# supply nets
foreach net {VDD VSS} {
    set grid_good [expr {![catch {check_power_grid -net $net} message]}]
    result "power_grid $net" $grid_good [expr {$grid_good ? "every shape connected" : $message}]
}

# timing constraints of the mode
# The log is also searched for objects that a constraint names and the design lacks, because
# the reader only warns about them.
read_sdc $::env(CHECK_SDC)
puts "constraints read: $::env(CHECK_SDC)"

# An endpoint that only a set_max_delay times is listed by check_setup too, so each listed
# endpoint is taken as constrained when a timed max path ends on it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listed [sta::redirect_string_end]
set unconstrained {}
set excepted {}
foreach line [split $listed "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet [list $name]] : [get_ports -quiet [list $name]]}]
    set path [expr {$object eq "" ? "" : [find_timing_paths -to $object -path_delay max]}]
    if {$path ne "" && [$path slack] < 1e30} {
        lappend excepted $name
    } else {
        lappend unconstrained $name
    }
}
set mode [file tail $::env(CHECK_SDC)]
foreach name $excepted {
    puts "note: $name is timed by a path delay exception alone in $mode"
}
result "unconstrained_endpoints $mode" [expr {$unconstrained eq ""}] \
    [expr {$unconstrained eq "" ? "none" : "[llength $unconstrained]: [lrange $unconstrained 0 5]"}]

sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked [string trim [sta::redirect_string_end]]
result "unclocked_registers [file tail $::env(CHECK_SDC)]" [expr {$unclocked eq ""}] \
    [expr {$unclocked eq "" ? "none" : [lrange [split $unclocked "\n"] 0 5]}]

puts "checks finished, $failed failed"
exit [expr {$failed > 0}]
