create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 120 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]

# every flop takes its scan input and every clock gate is open while the chains shift
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] cid_matcher_common.sdc]

# tester ports
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_in [get_ports [concat $core_scan_in {hdr_valid hdr_data[*] res_ready lrn_valid lrn_data[*] lrsp_ready}]]
set core_out [get_ports [concat $core_scan_out {hdr_ready res_valid res_data[*] lrn_ready lrsp_valid lrsp_data[*]}]]
set_input_delay {*}$core_outside -max 2000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 2000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# chain 23 holds the fabric domain's flops
set_input_delay {*}$fabric_outside -max 2000 [get_ports {scan_in[23]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$fabric_outside -max 2000 [get_ports {scan_out[23]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[23]}]

set bus_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set bus_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_outside -max 2000 $bus_in
set_input_delay {*}$fabric_outside -min 0 $bus_in
set_output_delay {*}$fabric_outside -max 2000 $bus_out
set_output_delay {*}$fabric_outside -min 0 $bus_out
