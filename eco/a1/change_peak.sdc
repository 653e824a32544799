# arrival of the change's inputs after the clock edge, by the base's routed timing at SS (ps)
create_clock -name clk -period 833
set_input_delay 190 -clock clk [get_ports {store_used_n[*] peak[*] rst_n}]
set_input_delay 400 -clock clk [get_ports count_clear]
set_output_delay 330 -clock clk [get_ports {peak_d_n[*]}]
set_load 3 [all_outputs]
set_max_fanout 2 [current_design]
