set_thread_count $::env(THREADS)
set results $::env(B0_DIR)
set reports $results/reports
read_db $results/7_4_route.odb

# database, DEF and netlist
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/6_final.v

# routed checks
check_placement
drt::check_drc -output_file $reports/6_final_drc.rpt
