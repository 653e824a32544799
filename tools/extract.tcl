# the layout tool's extraction for timing, handed to the timer without a list of couplings
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
