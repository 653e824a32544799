set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

# slow corner for setup, fast corner for hold
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_220122.lib.gz]
        }
    }
    # the SRAM has a typical view only, derated in the constraints
    read_liberty -corner $corner $lib_dir/$::env(SRAM_MACRO).lib
}
