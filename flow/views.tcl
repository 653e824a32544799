set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set results $::env(VIEW_RESULTS)
set views $results/views
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)
file mkdir $views

proc check_view {file} {
    if {![file exists $file] || [file size $file] == 0} {
        error "view $file missing or empty"
    }
    puts "view [file size $file] $file"
}

# one corner a session, so that every view keeps its own delays
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_220122.lib.gz]
    }
}
read_liberty $lib_dir/$::env(SRAM_MACRO).lib
read_db $results/6_final.odb

# The model is written without the input driving cell, which would count the slow library's buffer into
# every arc. The constraints are read from a copy that leaves those lines out. The copy keeps the folder
# names, because a stepping's mode files source the base constraints by a relative path.
set copy $results/views_sdc/$corner
foreach folder $::env(VIEW_CONSTRAINTS) {
    set modes $copy/[file tail $folder]
    file mkdir $modes
    foreach path [glob $folder/*.sdc] {
        set in [open $path]
        set out [open $modes/[file tail $path] w]
        foreach line [split [read $in] \n] {
            if {![string match set_driving_cell* $line]} { puts $out $line }
        }
        close $in
        close $out
    }
}
set ::clock_tree_built 1
read_sdc $modes/func.sdc
set_propagated_clock [all_clocks]
read_spef $results/6_final.spef
set model $views/cid_matcher_[string tolower $corner].lib
write_timing_model -library_name cid_matcher_[string tolower $corner] $model
check_view $model

# abstract, netlist, parasitics, layout and constraints, once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/cid_matcher.lef
    write_sdc $views/cid_matcher_func.sdc
    read_sdc -mode scan_shift $modes/scan_shift.sdc
    write_sdc -mode scan_shift $views/cid_matcher_scan_shift.sdc
    foreach {from to} {6_final.v cid_matcher.v 6_final.spef cid_matcher.spef 6_final.gds cid_matcher.gds 6_final.odb cid_matcher.odb} {
        file copy -force $results/$from $views/$to
    }
    foreach name {cid_matcher.lef cid_matcher_func.sdc cid_matcher_scan_shift.sdc cid_matcher.v cid_matcher.spef cid_matcher.gds cid_matcher.odb} {
        check_view $views/$name
    }
}
