lassign $argv out_file source_file top sdc_file
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# the spare cells' types alone, at the slow corner
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
set_dont_use *
unset_dont_use {INVx1_ASAP7_75t_R BUFx4_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R
    OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R}

set_thread_count 1
read_rtl -top $top $source_file

# a part with timing is built for its paths, the others for area
if {[file exists $sdc_file]} {
    read_sdc $sdc_file
    synthesize -effort high
} else {
    synthesize -effort high -goal area
}
report_results
write_netlist -flat $out_file
