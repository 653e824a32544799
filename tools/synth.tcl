lassign $argv out_dir classes
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner, three thresholds, SRAM last
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib

# cells the layout flow leaves out, and flops without a scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* SDF* ICGx*DC_*}

set_thread_count 8
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top cid_matcher -parameter CLASSES=$classes {*}$rtl_files
read_sdc -read_dir /opt/signoff $::env(CONSTRAINTS_DIR)/func.sdc

synthesize -effort medium
report_results
write_netlist -flat $out_dir/synth.v

report_cell_usage -flat > $out_dir/synth_cells.rpt
report_estimate -path_count 5 > $out_dir/synth_estimate.rpt
