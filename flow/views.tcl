set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set results $::env(RESULTS_DIR)
set views $results/views
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
file mkdir $views

# one corner a session, so that every view keeps its own delays
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_220122.lib.gz]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $results/6_final.odb

# The model is written without the input driving cell, which would count the slow library's buffer into
# every arc. The constraints are read from a copy that leaves those lines out.
set ::clock_tree_built 1
set copy $views/sdc
file mkdir $copy
foreach name {func.sdc cid_matcher_common.sdc} {
    set in [open constraints/$name]
    set out [open $copy/$name w]
    foreach line [split [read $in] \n] {
        if {![string match set_driving_cell* $line]} { puts $out $line }
    }
    close $in
    close $out
}
read_sdc $copy/func.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
write_timing_model -library_name cid_matcher_[string tolower $corner] $views/cid_matcher_[string tolower $corner].lib

# abstract, netlist and constraints, once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/cid_matcher.lef
    write_sdc $views/cid_matcher.sdc
    file copy -force $results/6_final.v $views/cid_matcher.v
    file copy -force $results/6_final.spef $views/cid_matcher.spef
    file copy -force $results/6_final.gds $views/cid_matcher.gds
}
