source [file join [file dirname [info script]] ../constraints/func.sdc]

# B0 hold margin
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# B0 transition limit on data nets
set_max_transition 90 [current_design]
