# the AHB slave's decode, on the fabric clock
create_clock -name hclk -period 4000
set_input_delay 400 -clock hclk [all_inputs]
set_output_delay 400 -clock hclk [all_outputs]
set_load 3 [all_outputs]
set_max_fanout 2 [current_design]
