# clock domain crossings
# the handshake request, acknowledge and status bits pass two-stage synchronizers, and the held data
# and snapshot they qualify stay stable while the request is up, so the path needs only a delay bound
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# same crossing, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# the handshake request and held write data cross into the core under the same scheme
set_max_delay 833 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# same crossing, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# asynchronous core reset
# rst_n is asserted asynchronously and enters only the core reset synchronizer, so its path is bounded
# to one core period instead of timed against a clock edge
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
# same reset input, no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [get_ports -regexp {(hdr|res|lrn|lrsp|ahb)_.*}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so it carries a wider derate: 10% on its delays, and its setup
# and hold checks raised by 10% (50 to 55 ps). -late scales the setup check and -early the hold
# check, so both take 1.10.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

set_max_transition 90 [current_design]
