# The flow's synthesis again, writing the inner stages that guide the prover. Its netlist is
# compared with the flow's, so that the stages are known to lead to the netlist under proof.
rename synthesize synthesize_flow
proc synthesize {args} {
    synthesize_flow {*}$args -stages [file join [lindex $::argv 0] stages]
}

# at most four threads in a check
rename set_thread_count set_thread_count_flow
proc set_thread_count {count} {
    set_thread_count_flow [expr {min($count, 4)}]
}

source tools/synth.tcl
