create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# scan and test mode are off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] cid_matcher_common.sdc]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

set header_in [get_ports {hdr_valid hdr_data[*]}]
set header_out [get_ports hdr_ready]
set_input_delay {*}$core_outside -max 400 $header_in
set_input_delay {*}$core_outside -min 0 $header_in
set_output_delay {*}$core_outside -max 400 $header_out
set_output_delay {*}$core_outside -min 0 $header_out

set result_in [get_ports res_ready]
set result_out [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core_outside -max 445 $result_in
set_input_delay {*}$core_outside -min 0 $result_in
set_output_delay {*}$core_outside -max 445 $result_out
set_output_delay {*}$core_outside -min 0 $result_out

set learn_in [get_ports {lrn_valid lrn_data[*] lrsp_ready}]
set learn_out [get_ports {lrn_ready lrsp_valid lrsp_data[*]}]
set_input_delay {*}$core_outside -max 355 $learn_in
set_input_delay {*}$core_outside -min 0 $learn_in
set_output_delay {*}$core_outside -max 355 $learn_out
set_output_delay {*}$core_outside -min 0 $learn_out

set bus_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set bus_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 2000 $bus_in
set_input_delay {*}$fabric_outside -min 0 $bus_in
set_output_delay {*}$fabric_outside -max 2000 $bus_out
set_output_delay {*}$fabric_outside -min 0 $bus_out

# chain 23 holds the fabric domain's flops, the others the core domain's
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set fabric_scan_in [get_ports {scan_in[23]}]
set fabric_scan_out [get_ports {scan_out[23]}]
set_input_delay {*}$fabric_outside -max 400 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 400 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out
