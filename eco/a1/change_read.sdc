# The terms off the read path have time to spare, and count_clear leaves for the peak's place.
create_clock -name clk -period 833
set_input_delay 100 -clock clk [get_ports {access_n write_n address_n[*] wdata1_n}]
set_input_delay 400 -clock clk [get_ports {peak[*]}]
set_input_delay 300 -clock clk [get_ports {term*_base[*]}]
set_output_delay 200 -clock clk [get_ports {term*}]
set_output_delay 600 -clock clk [get_ports count_clear]
set_load 3 [all_outputs]
set_max_fanout 3 [current_design]
