# SS corner views: standard cells of each threshold voltage first (their units hold), then the macros
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $::env(ASAP7_USE_VT) {
    foreach group {INVBUF AO OA SIMPLE SEQ} {
        read_liberty [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeregfile_128x64 fakeram7_256x34} {
    read_liberty $library_dir/$macro.lib
}

